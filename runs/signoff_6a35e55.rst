Sign-off from a clean checkout at 6a35e55 (partition whole, cluster groups)
==========================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of 6a35e55 with an empty HOME and nothing else
on the machine but trial flows, as the first step of release 1.0. Both flows rebuilt the landed
layouts (partition 17 min, cluster 15 min), and the sign-off command's whole run of the
partition went to the end. It took 3 h 42 min at four jobs (``SIGNOFF_JOBS`` was 4); the last
groups to end were mutants (3 h 38 min after the start), DRC over 136 windows (3 h 36 min) and
gate-level simulation (3 h 2 min), with no more than four tools at work on 15 cores. The cluster's whole run would have ended past the working day, so it was
stopped a minute after it started, and its slack, electrical, power and IR groups were run
alone in the same checkout instead (below). The project's own checks after the whole runs were
not run in this checkout. No release was tagged.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - route WNS, TNS (router's extraction)
     - hold
     - router DRC
   * - ``balsam_part``
     - -49.1 ps, -1.40 ns
     - +4.6 ps
     - 0
   * - ``balsam_cluster``
     - +6.5 ps, 0.0 ns
     - +5.1 ps
     - 0

These are the figures of part-straps2 and cluster-straps-views, the same flows run earlier on
another checkout: the layouts repeat exactly.

Partition, whole run
--------------------

::

    signoff 1.6d: balsam_part (block, asap7)
    PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
          placement, macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc,
          constrained, exceptions, goals
    N/A   lock (no locked limits beside the clone), frozen, antenna, rebuilt, levels, faults
    FAIL  ir           2 of 3 items passed
            pass drop/VDD: 0.81243 % (at most 1), 5.69 mV at clkbuf_7_3__f_clk_core (148.338, 53.19)
            pass drop/VSS: 0.83557 % (at most 1), 5.85 mV at clkbuf_leaf_31_clk_core (103.248, 83.7)
            fail pending/*: nothing fails under the pending row balsam_part:ir: remove the row
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.007351 ns, u_bank1.u_sram0.u_ram/rd_out[117] to
                 u_rate_matcher.u_fetch.b_words[117]$_DFF_P_/D; 2 of 55036 endpoints miss
            fail output_setup/func/SS: -0.028676 ns, u_encoder.g_lane[0].u_shift_lane.acc_n[47]$_DFFE_PP_/QN
                 to scan_out[3]; 1 of 311 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst load_slew45273/A 0.3449 ns, clockgate$_58/SE 0.3448 ns
            (and 2 or 3 pins in every other mode and corner, the same two worst)
    OPEN  record       17 of 18 items passed
            fail setup_slack_ns: -0.028676, recorded as -0.090444 (within 0.0143)
    figures: power_mw=171.25 setup_slack_ns=-0.028676 hold_slack_ns=0.001005 cell_area_um2=21383
             wire_length_um=1.7681e+06 synth_cells=1.1318e+05 die_area_um2=65930
    SIGNOFF FAIL balsam_part (not signed off): 24 passed; failed: ir; open: slack, electrical, record

What this run settles for the landed partition:

- DRC passes on the sign-off deck (0 violations beyond the 46,409 markers that stock blocks
  also carry), so the M4.W.3 markers at the SRAM supply vias are gone from the whole GDS, not
  only from the windows drawn over them earlier.
- The static drop of the landed grid with its channel straps is 0.81% (VDD) and 0.84% (VSS)
  against the partition's 1.0%, on the landed layout itself. The pending row
  ``balsam_part:ir`` is removed.
- LVS, mutants (28 of 30, 20 of 20 in control logic), gate-level simulation of the synthesized
  and final netlists (8 tests, four seeds each), equivalence and coverage all pass.
- Hold is met in both modes at every corner (+1.0 ps).
- The misses are those the earlier slack and electrical groups gave on the same layout: two SRAM
  read endpoints (-7.4 ps), ``scan_out[3]`` against its functional budget (-28.7 ps), and the
  scan enable's tree over the slew limit (3 pins). The record check fails only on setup slack,
  whose recorded figure (-90.4 ps) came from an older layout. The run was not made with
  ``--record``.

The flow since then (part-eco-bounds, ``runs/balsam_part_grid_ports.rst``) mends the chain
output and the slew pins and leaves the two SRAM reads and a 0.1 ps shift hold miss.

Cluster, groups run alone
-------------------------

``signoff run signoff/balsam_cluster.toml -j 3 --only slack,electrical`` on the landed cluster,
which integrates the landed partition's views (32 min)::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row balsam_cluster:slack: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 20 pins over; worst rebuffer4928/A 0.4113 ns (at most 0.32),
                 rebuffer4909/A 0.4014 ns (at most 0.32)
            (20 pins in shift at SS, 13 at TT and 9 at FF in each mode)

Every timing check of the cluster passes in both modes at every corner: setup +5.9 ps at SS
(``s_axis_tdata[15]`` into the input port), hold +4.7 ps at FF (a return station into its
register's scan input), and the partitions' minimum period +0.6 ps from the landed partition's
views. The row ``balsam_cluster:slack`` is removed. The worst two slew pins are the first
buffers of ``ctl_wdata[3]`` and ``ctl_wdata[15]``, whose port nets run 274 and 267 um from the
west pin along the channel (``runs/balsam_cluster_eco.rst``).

``signoff run signoff/balsam_cluster.toml -j 4 --only power,ir`` on the same layout, the pending
row ``balsam_cluster:ir`` tried again with sign-off 1.6d (55 min)::

    PASS  power        4 of 4 items passed
            note: each balsam_part counts with the 171.2 mW of its own run
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 15.496 % (at most 2), 108 mV at u_part3 (479.484, 396.63)
            fail drop/VSS: 15.089 % (at most 2), 106 mV at u_part2 (482.112, 130.95)

The version now takes each partition's power from the partition's own whole run (171.2 mW), but
the worst nodes still sit at the middle of the partitions, where the check joins each block's
whole current to the top grid, as ``runs/balsam_cluster_ir_top.rst`` found with the earlier
version (16.9% and 16.4%). The row stays a ``tool:`` row, and ``make ir-top`` stands in for it:
1.76% and 1.73% with the grid and bumps of the current flow (cluster-grid). This layout has the
grid before that change, on which ``make ir-top`` read 4.94% and 4.26%.

The cluster's DRC, LVS, levels and the rest of its whole run were not run on this layout.

What follows
------------

The release needs both whole runs in one session with nothing else on the machine. At four jobs
the partition alone took 3 h 42 min, while the machine's cores were mostly idle, so the full
sign-off now runs at eight jobs and with ``--record`` (``Makefile``). The most memory seen in use
during this run was 32 GB, trial flows and single groups included.
