Static drop of the top grid with the partitions' own current
============================================================

The top grid of ``balsam_cluster`` joins the four partitions' M5 supply pins from M6 and M7 and
carries a mesh on M8 and M9, fed at the bumps of ``signoff/balsam_cluster.bumps.toml``. The top
is allowed 2.0% of static drop per rail. Each partition draws 170.986 mW (its own whole sign-off
run at a49a868, ``runs/signoff.csv``), which is about 0.244 A per rail, against 32.6 mW for all
of the top's own cells.

How the sign-off check loads a hardened block
----------------------------------------------

A run of the sign-off command's power and ir groups on the routed cluster of b34eb5c, with each
partition counted at 170.986 mW, read 16.9% (VDD, 118 mV) and 16.4% (VSS). The solver gives a
block instance one node per pin shape, at the middle of the shape. Every M5 pin strap of the
partition runs its full height, so the whole partition current enters the grid on the
instance's horizontal centre line. We read this in the run's ``ir/VDD.current.csv`` for
``u_part3`` (centre line at y = 396.63 um):

- The 78 M5 segments that end on the centre line carry up to 5.12 mA. No other M5 segment of
  the partition carries more than 1.16 mA.
- The partition's 0.2445 A passes 936 vias from M5 to M6. The row of 39 vias under the M6
  strap at y = 393.41 um, 3.2 um below the line, carries 0.1129 A (median 2.9 mA a via), and
  the next row, at y = 404.21 um, carries 0.0656 A. The other 858 vias carry 0.0660 A
  together, a median of 9.6 uA each, and 0.82 mA at most.
- The worst node is the partition's own pin node at (479.48, 396.63) um, 118 mV down.

::

    Net              : VDD
    Total power      : 7.17e-01 W
    Worstcase IR drop: 1.18e-01 V
    Percentage drop  : 16.92 %

The figure therefore measures a point load of 0.24 A a partition, while the partition draws its
current over its whole area through its own M5 straps. The command cannot load a block in any
other way, so the figure is a fault of the command, and ``make ir-top`` stands in for it.

The stand-in check
------------------

``make ir-top`` (``scripts/ir_top_map.py``, ``scripts/ir_top.py`` and ``scripts/ir_top.tcl``)
runs OpenROAD's solver, one session a rail, on the cluster's final DEF:

- Each partition's M5 supply pin shapes, placed as the instance is (``R0`` or ``MY``), become
  special wires of the net, and the instance is removed.
- Tap instances of a one-pin master, written as LEF at run time, stand on every strap every
  5.4 um (1,833 VDD and 1,880 VSS taps a partition).
- The partition's power is spread by its power map. The map bins the per-instance power of the
  partition's sign-off run (``power/instances.tsv``) over each instance's footprint into
  5.4 um bins, and each bin goes to the nearest tap on the nearest strap of the rail. The map is
  mirrored for the ``MY`` copies and scaled to the partition's power. ``IR_TOP_PART_POWER =
  uniform`` spreads the power evenly instead.
- The top's cells get their power from the cluster's sign-off ``power/instances.tsv``.
- The nets are fed at the bump points of ``signoff/balsam_cluster.bumps.toml``, each drawn as
  a 1.6 um square on M9, and the die's own supply pins become plain wires.
- Probes without power stand on the M6 to M9 straps every 5.4 um. The nearest probe of each
  layer to the worst node splits its drop by layer. The split is approximate, because the
  nearest probe can stand a few microns off the current's path.
- The check fails when either rail is over the limit in ``signoff/balsam_cluster.limits.toml``,
  when an input is missing, a line of one cannot be parsed, a session ends without a result,
  less than all of the top's power finds an instance, or the taps do not carry the partitions'
  power.

Layer resistances are the platform's ``setRC.tcl`` values, in ohms a square (per micron times
the layer's minimum width) and ohms a cut. The platform gives M8 and M9 none, so they get the
kit's extraction rules, 8.4 and 8.9 ohm/um (0.336 and 0.356 ohm a square). The sign-off run used
0.401 ohm a square on both. No liberty file is read: with one loaded, the solver took other
layer values and read 53% on the same centre-line load.

.. list-table::
   :header-rows: 1

   * - layer
     - ohm a square
     - cut
     - ohm a cut
   * - M1, M2, M3, M4
     - 1.268, 0.832, 0.654, 0.487
     - V1, V2, V3
     - 17.2
   * - M5
     - 0.463
     - V4, V5
     - 11.8
   * - M6, M7
     - 0.380, 0.401
     - V6, V7
     - 8.2
   * - M8, M9
     - 0.336, 0.356
     - V8
     - 6.3

Calibration
-----------

With ``--load centre`` the check loads each partition as the sign-off check does, through the
solver's own pin node.

.. list-table::
   :header-rows: 1

   * - load
     - M8 and M9 (ohm a square)
     - VDD
     - VSS
   * - sign-off command (power and ir groups)
     - 0.401
     - 16.92% (118 mV)
     - 16.40% (115 mV)
   * - ``ir-top``, centre line, with the sign-off run's layer values
     - 0.401
     - 16.92% (118 mV)
     - not run
   * - ``ir-top``, centre line
     - 0.336, 0.356
     - 16.62% (116 mV)
     - 16.09% (113 mV)

The stand-in reads exactly what the command reads when it gets the same resistances, so the
difference below comes from the load alone.

Figures
-------

Layout of b34eb5c (the cluster's final DEF, and the partition LEF with the 39 VDD and 40 VSS
straps that the cluster was routed against; a later abstract of the partition has six more
straps a rail), partitions at
170.986 mW each, the map from the partition's run of power and ir on the same layout (99.2 mW,
of which 63 mW in the SRAMs), top cells 32.606 mW. The runs used the scripts of 822798e and
5895d2f, which differ in input checks only, and the trials' grid changes are those of
``scripts/ir_top_trial.tcl`` at 5895d2f.

.. list-table::
   :header-rows: 1

   * - load
     - VDD
     - VSS
   * - centre line (as the sign-off check)
     - 16.62%
     - 16.09%
   * - spread evenly over each partition
     - 3.74% (26.2 mV)
     - 3.36% (23.5 mV)
   * - spread by the power map
     - 4.96% (34.7 mV)
     - 4.39% (30.7 mV)

With the map, the worst node of each group and its drop split by layer (mV from the bump to
M9, then each step down to the node) are:

::

    VDD      34.70    4.96     2.00  ir_top_tap_u_part3_5920 M5 (407.96, 516.20)
          top cells    17.66 mV  2.52 % at FILLER_1893_6360 (345.76, 513.27); mV from the bump to M9 9.5, M8 -0.2, M7 1.3, M6 2.3, M1 4.8
          u_part0      29.51 mV  4.22 % at ir_top_tap_u_part0_1644 (230.53, 255.95); mV from the bump to M9 2.7, M8 0.0, M7 3.3, M6 14.7, M5 8.8
          u_part1      33.58 mV  4.80 % at ir_top_tap_u_part1_3335 (208.93, 516.20); mV from the bump to M9 14.5, M8 -0.2, M7 3.1, M6 10.2, M5 5.9
          u_part2      30.58 mV  4.37 % at ir_top_tap_u_part2_5498 (607.76, 255.95); mV from the bump to M9 6.0, M8 -0.1, M7 1.5, M6 19.8, M5 3.3
          u_part3      34.68 mV  4.95 % at ir_top_tap_u_part3_5920 (407.96, 516.20); mV from the bump to M9 15.6, M8 0.1, M7 1.6, M6 11.8, M5 5.6
    VSS      30.70    4.39     2.00  ir_top_tap_u_part0_1691 M5 (230.34, 255.95)
          top cells    15.42 mV  2.20 % at clkbuf_leaf_435_clk_core (295.92, 14.58); mV from the bump to M9 6.2, M8 -0.1, M7 1.2, M6 2.2, M1 5.9
          u_part0      30.69 mV  4.38 % at ir_top_tap_u_part0_1691 (230.34, 255.95); mV from the bump to M9 3.4, M8 0.2, M7 1.7, M6 14.9, M5 10.5
          u_part1      26.97 mV  3.85 % at ir_top_tap_u_part1_3570 (230.34, 516.20); mV from the bump to M9 6.6, M8 -0.4, M7 1.8, M6 11.6, M5 7.4
          u_part2      29.76 mV  4.25 % at ir_top_tap_u_part2_5598 (607.96, 33.12); mV from the bump to M9 3.8, M8 2.7, M7 2.0, M6 18.2, M5 3.2
          u_part3      27.34 mV  3.91 % at ir_top_tap_u_part3_7482 (607.96, 320.54); mV from the bump to M9 2.5, M8 0.2, M7 2.3, M6 19.3, M5 3.0

Cause
-----

Two parts of the grid carry most of the drop:

- M6 between the M7 straps. Each rail's M7 straps stand 21.6 um apart, so the partition's
  current runs up to 10.8 um along 0.288 um M6 straps (1.3 ohm/um) to reach one. In ``u_part3``
  264 vias from M6 to M7 carry the whole 0.244 A, a median of 0.82 mA each, and the M6 step is
  10 to 20 mV. It is worst along the die's east edge, where the last VDD M7 strap stands at
  x = 587.2 um, and along the partitions' edges at the channel.
- M9 beyond the last row of bumps. VDD's last row stands at y = 475 um, the M9 straps end at
  519.2 um, and the north partitions' north SRAM row (from y = 438.5 um up) lies under that
  strip. The M9 step there is 14 to 16 mV. VSS has the same gap at the south edge (first row
  at y = 50 um).

The partitions' own M5 straps add 3 to 9 mV between the M6 straps, which stand 10.8 um apart.

Trials
------

The grid was changed in the check's own session by ``scripts/ir_top_trial.tcl``
(``--grid-edit``), which copies every strap of a layer at an offset and joins the copies with
the net's own vias wherever they cross the layers above and below. M6 copied 5.4 um north is
the grid of a 5.4 um M6 pitch, and M7 copied 10.8 um east the grid of a 10.8 um M7 pitch. The
bump plan was changed by other bump files. The edge rows are one more row of bumps for each
rail at the edge its last row leaves open: VDD at y = 513.8 um (the row at y = 475 copied, 17
bumps) and VSS at y = 12.7 um (the row at y = 50 copied, 19 bumps), both inside the M9 straps
(7.4 to 519.2 um), with pads 28 to 29 um from the nearest pad of the other rail.

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - VDD
     - VSS
   * - as routed
     - as committed (50 um)
     - 4.96%
     - 4.39%
   * - as routed
     - 40 um, both rails (``make bump-sources`` at 40)
     - 4.16%
     - not run
   * - M7 at 10.8 um
     - as committed
     - 3.76%
     - not run
   * - M7 at 10.8 um, M6 at 5.4 um
     - as committed
     - 2.97%
     - not run
   * - M7 at 10.8 um
     - with the edge rows
     - 2.84%
     - 3.01%
   * - M7 at 10.8 um, M6 at 5.4 um
     - 40 um, both rails
     - 1.80%
     - 2.89%
   * - M7 at 10.8 um, M6 at 5.4 um
     - with the edge rows
     - **1.76%** (12.3 mV)
     - **1.84%** (12.9 mV)
   * - M7 at 10.8 um, M6 at 5.4 um, over the partitions alone
     - with the edge rows
     - **1.77%** (12.4 mV)
     - **1.87%** (13.1 mV)

Neither the grid nor the bumps alone is enough. The 40 um bump pitch moves the open edge to VSS
at the north, because the last rows again leave one rail 47 um short of the edge.

We propose, for ``flow/balsam_cluster/pdn.tcl`` and the bump plan:

- ``add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.16 -pitch 5.4 -offset 2.0``
  (was ``-pitch 10.8``);
- ``add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 4.0``
  (was ``-pitch 21.6``);
- one more row of bumps for each rail, VDD along the north edge and VSS along the south edge,
  keeping the 50 um checkerboard elsewhere. ``scripts/bump_sources.py`` writes only the plain
  checkerboard today, so it needs the edge rows before ``signoff/balsam_cluster.bumps.toml``
  is written again.

With all three the check reads 1.76% and 1.84%, inside 2.0% with 1.1 mV to spare on VSS, and
1.37% and 1.44% with the partitions' power spread evenly. The worst nodes are then the partition
taps at the SRAM rows, with about 6 mV in M9 and 2 to 4 mV in the partition's own M5 straps. Over the spine the denser M6 and M7 take about twice the tracks
they take now, which the top's routing has not been tried with. With the copies kept inside the
four partition outlines (``IR_TRIAL_REGIONS``), so that the spine keeps the present pitches, the check reads 1.77% and
1.87%, and the top's own cells 1.52% and 1.81%. In ``pdn.tcl`` that would be M6 and M7 straps
in the ``partitions`` grid, midway between the top's. The north and south partitions stand
265.68 um apart, which is not a multiple of 10.8 um, so their offsets must be set apart. That
form has not been written or run in the flow. None of these changes is in the flow yet.

The check itself
----------------

``make ir-top`` on the layout of b34eb5c, with the inputs named on the command line because
this build folder holds no layouts (``IR_TOP_DEF``, ``IR_TOP_PART_LEF``, ``IR_TOP_PART_DEF``,
``IR_TOP_PART_POWER``, ``IR_TOP_POWER``):

::

    static drop of the top grid, partitions spread over their straps, 170.986 mW each, top cells 32.606 mW
    rail   drop mV  drop %  limit %  worst node
    VDD      34.70    4.96     2.00  ir_top_tap_u_part3_5920 M5 (407.96, 516.20)
    VSS      30.70    4.39     2.00  ir_top_tap_u_part0_1691 M5 (230.34, 255.95)
          top cells    15.42 mV  2.20 % at clkbuf_leaf_435_clk_core (295.92, 14.58); mV from the bump to M9 6.2, M8 -0.1, M7 1.2, M6 2.2, M1 5.9
          u_part0      30.69 mV  4.38 % at ir_top_tap_u_part0_1691 (230.34, 255.95); mV from the bump to M9 3.4, M8 0.2, M7 1.7, M6 14.9, M5 10.5
          u_part1      26.97 mV  3.85 % at ir_top_tap_u_part1_3570 (230.34, 516.20); mV from the bump to M9 6.6, M8 -0.4, M7 1.8, M6 11.6, M5 7.4
          u_part2      29.76 mV  4.25 % at ir_top_tap_u_part2_5598 (607.96, 33.12); mV from the bump to M9 3.8, M8 2.7, M7 2.0, M6 18.2, M5 3.2
          u_part3      27.34 mV  3.91 % at ir_top_tap_u_part3_7482 (607.96, 320.54); mV from the bump to M9 2.5, M8 0.2, M7 2.3, M6 19.3, M5 3.0
      VDD drops 4.96% against 2%
      VSS drops 4.39% against 2%
    FAIL
    make: *** [Makefile:80: ir-top] Error 1

Each rail's session took about 5 minutes on one thread, and about 8 with four sessions side by
side. The check was seen to fail on bad inputs:

- the cluster's power file missing (exit 2, ``... instances.tsv does not exist``, ``FAIL: no IR
  result``);
- one power value replaced by ``abc`` (exit 2, ``...:1000: cannot parse 'FILLER_100_5916 ...
  abc'``);
- the passing trial above (M6 at 5.4 um, M7 at 10.8 um, edge rows) with every other bump's
  feed points removed (282 of 561 on VDD, 315 of 627 on VSS): 2.43% and 2.36%, ``FAIL``.

What it leaves out
------------------

- The partition's own grid below its M5 pins. The taps draw each strap's current where it
  lies, so no current moves between straps inside the partition, which the partition's M3
  straps would allow. That makes the figure a little pessimistic, and the partition's own drop
  (1.72% and 1.69% at b34eb5c) comes on top, within the 3% of each rail.
- The map is the partition's run of power and ir alone (99.2 mW), scaled to the whole run's
  170.986 mW. The whole run's own ``power/instances.tsv`` was not on the machine yet.
- The layer split comes from the nearest probe on each layer and is a guide, not a path
  integral. A few steps read a little below zero for that reason.
- Only the static drop is judged, at the supply of 0.7 V. Electromigration is written out
  (``NET.current.csv``) but not judged, and the kit gives no current limits.
- The trials changed the grid in the check's session, not in the flow, so their DRC and their
  effect on the top's routing are unknown.

The grid in the flow (cluster-grid)
-----------------------------------

The proposal above is now in the cluster's flow: ``flow/balsam_cluster/pdn.tcl`` draws each
rail's M6 straps every 5.4 um and its M7 straps every 10.8 um over the whole die, and
``scripts/bump_sources.py --edge-inset 5.4`` adds one row of a rail's bumps wherever its last
checkerboard row stands more than three quarters of a pitch from the mesh's north or south edge.
On this die that is a ``VDD`` row at y = 513.76 um (12 bumps, the x of the row at 475 um) and a
``VSS`` row at y = 12.76 um (12 bumps, the x of the row at 50 um): 132 bumps and 561 feed points
on ``VDD``, 132 and 627 on ``VSS``. The script refuses an inset outside (0, pitch/2) (seen with
30 um: exit 1).

cluster-grid is the cluster's whole flow with these changes (6 threads), on the views and GDS of
the landed partition as the clean-checkout sign-off of 6a35e55 rebuilt them. Its routing and the
same flow without the change (the cluster of that sign-off, 8 threads):

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS, hold
     - overflow (H / V / total tiles)
     - route WNS, hold (router's extraction)
     - router DRC
   * - landed grid (6a35e55)
     - -2.5 ps, -9.1 ps
     - 3 / 6 / 454
     - +6.5 ps, +5.1 ps
     - 0
   * - cluster-grid
     - -0.7 ps, -19.0 ps
     - 2 / 5 / 608
     - +2.5 ps, +5.4 ps
     - 0

M6 and M7 lose about 9% of their tracks to the straps; their use by signals stays at 5% and 9%.
The router's violations stay at zero, and the ECO left no pin over its limits.

``make ir-top`` on both final DEFs, with the same power inputs: the partition's map from the
run of power and ir on the partition of ce8b0f0 (with that run's own DEF for the positions), the
partitions at 170.986 mW each, and the cluster's own cells from the map of the cluster run of
b34eb5c, 32.606 mW of it matching instance names. The cells of the top are the smaller part and
the map is older than the layout, so the top cells' figure is an estimate; the partitions' taps
carry 95% of the current.

::

    landed grid, committed bumps
    VDD      34.60    4.94     2.00  ir_top_tap_u_part3_6813 M5 (407.96, 516.20)
    VSS      29.80    4.26     2.00  ir_top_tap_u_part2_6444 M5 (607.96, 33.12)

    cluster-grid, bumps with the edge rows
    VDD      12.30    1.76     2.00  ir_top_tap_u_part2_4642 M5 (402.56, 201.60)
          u_part2      12.30 mV  1.76 % at ir_top_tap_u_part2_4642 (402.56, 201.60); mV from the bump to M9 7.7, M8 0.2, M7 0.7, M6 1.2, M5 2.6
    VSS      12.10    1.73     2.00  ir_top_tap_u_part3_6908 M5 (402.76, 521.63)
          u_part3      12.06 mV  1.72 % at ir_top_tap_u_part3_6908 (402.76, 521.63); mV from the bump to M9 4.4, M8 1.0, M7 2.6, M6 2.2, M5 1.9

The M6 step fell from 10 to 20 mV to 1 to 2 mV, and the open edges' M9 step from 14 to 16 mV
to 4 to 8 mV. What is left is mostly M9 between bumps. Not yet run on cluster-grid: the sign-off
command's DRC, IR drop and timing groups, and the check with the whole cluster run's own power
maps.

cluster-eco-bounds is the same cluster flow (bf186a6, 6 threads) on the views and GDS of
part-eco-bounds, the partition that the current flow builds: it routes with no router violation
at +1.3 ps, hold +6.1 ps (global route +3.4 ps, hold -18.8 ps), and the equivalence checker
proved its final netlist equal to the RTL. Its placement, drawn by
``flow/common/draw_layout.py`` from the final DEF (the partitions grey, the spine's cells blue):

.. image:: images/balsam_cluster_grid_placement.png
