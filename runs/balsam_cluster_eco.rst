Cluster routed ECO
==================

The cluster's flow read its routed layout at +14.7 ps setup and -4.7 ps hold, and sign-off read
the same layout with one shift hold miss (``scan_in[1]`` into a dispatcher staging flop, -1.8 ps
at FF, -1.0 ps at TT) and 20 pins over the slew limit. The flow's own report showed the same
hold path at -4.66 ps at the fast corner: the tree was built and repaired before routing, and
the cluster makes no timing repair after global route, so nothing mended the path once the
wires were known. The cluster now runs the routed ECO that the partition already had: the
database is extracted, repaired for limits, hold and setup, routed again and kept only where a
round gained. No cell changes its threshold at the cluster.

Runs
----

The first two ECO runs restart from the global route of the cluster at ee66c20 (8 threads), on
the partition views of b34eb5c. cluster-eco5-views is a whole flow of the cluster at 4e4c89f
(6 threads) on the views of part-eco-margins, and cluster-straps-views one at a190ebd (8
threads) on the views of the landed partition flow with its channel straps, part-straps2.
No sign-off run has read cluster-straps-views yet.

.. list-table::
   :header-rows: 1

   * - run
     - ECO hold margin
     - hold buffers
     - route setup, hold (router's extraction)
     - router DRC
   * - ee66c20 (no ECO)
     -
     - 24,740
     - +14.7 ps, -4.7 ps
     - 0
   * - cluster-eco20
     - 20 ps (the flow's margin)
     - 54,442
     - +9.4 ps, +20.1 ps
     - 0
   * - cluster-eco5
     - 5 ps
     - 27,880
     - +13.6 ps, +12.5 ps
     - 0
   * - cluster-eco5-views (views of the partition of 30a713f)
     - 5 ps
     - 28,437
     - +5.7 ps, +10.9 ps
     - 0
   * - cluster-straps-views (views of the partition of ce8b0f0)
     - 5 ps
     - not counted
     - +6.5 ps, +5.1 ps
     - 0

With the flow's 20 ps margin the ECO more than doubled the hold buffers for a miss of a few
picoseconds, so the landed setting is 5 ps.

Sign-off on cluster-eco5
------------------------

The slack and electrical groups ran on cluster-eco5. Every timing session but the last (shift
at FF) finished before the machine's disk filled and the command stopped while writing its
report, so the figures below are read from the sessions' own tables and reports.

.. list-table::
   :header-rows: 1

   * - figure
     - ee66c20
     - cluster-eco5
   * - setup at SS, func
     - +19.1 ps
     - +7.1 ps (``s_axis_tdata[23]`` into ``u_in_port``)
   * - hold at FF, func
     - +1.6 ps
     - +12.3 ps
   * - hold in shift
     - -1.8 ps at FF, -1.0 ps at TT (``scan_in[1]``)
     - +37.6 ps at SS, +22.2 ps at TT; the FF session did not finish
   * - partitions' minimum period
     - -3.8 ps
     - -3.8 ps (from the partition's views, unchanged)
   * - pins over the slew limit at SS
     - 20, worst 0.431 ns
     - the same 20, with the same figures

The slew misses did not move. They sit on the port nets of the control inputs, whose first
buffer stands about 260 um from the west pin, and the router's extraction reads these nets
under the limit, so the ECO's limit repair never sees them. The fix is a buffer placed at each
control input pin before placement; it is not yet written.

Sign-off on cluster-eco5-views
------------------------------

Slack and electrical on cluster-eco5-views, the layout that the landed flows give::

    OPEN  slack        35 of 36 items passed
            fail min_period/func/SS: -0.013634 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 14 pins over; worst rebuffer4950/A 0.4384 ns (at most 0.32)

Every setup and hold check of the cluster's own paths passed in both modes: setup +8.8 ps at SS,
hold +8.0 ps at FF and +19.5 ps at TT. The minimum period comes from the partition's views,
whose own worst path (the bus inputs, ``runs/balsam_part_grid_ports.rst``) is now the longer
one. The slew misses fell from 20 to 14, on the same kind of long port nets.

Port buffers at the pins (cluster-port-buffers, not kept)
---------------------------------------------------------

The slew misses' nets were measured on the landed cluster's final database: each control input
(``ctl_addr``, ``ctl_wdata``, ``ctl_req``, ``ctl_we``) and ``rst_ctl_n``, ``rst_core_n`` has a
single load, a buffer 264 to 274 um from its pin at the west edge (x = 0.1 um, y = 263 to
267 um). Between them lies the west channel, 8.1 um high between the two west partitions, which
the plan gives the control wires alone: the cluster keeps rows in the spine only, so nothing can
be placed in the channel.

The attempt was a hook after global placement (``port_buffers.tcl``, sourced after the scan
stitch) that moved each input port's buffer farther than 100 um from its pin to the pin, and
marked it do-not-touch, so that the long wire would become the buffer's own output net, which
the repairs can split. cluster-port-buffers is the cluster-grid flow with that hook (4 threads).
It moved 86 buffers, the farthest 262 um, and the flow routed clean (+4.4 ps, hold +5.3 ps).
The nets did not change: detailed placement put each moved buffer on the nearest legal site,
which is in the spine, 257 um east of the pin (``input3249`` on ``ctl_addr[16]``: x = 2.16 um
after global placement, 259.63 um after detailed placement), and the final database again
shows every control input driving 264 to 274 um of wire to its first buffer. The hook was not
kept, and no sign-off run was made of this layout.

A buffer at the pin needs placement sites in the channel (rows with their own taps at its west
end), or a stronger assumed driver at the control inputs, which the integration notes state as
a ``BUFx4``; neither is tried yet.
