Cluster sign-off run at e826f33
===============================

The first whole run of the sign-off command on the cluster that finished, with ``--record``,
eight jobs. It judged the routed cluster of e826f33 (RTL of 5f5a6ad, the flows of 64a547e and
ffb92f9), whose partition views and GDS were built in the same checkout. The run took 1 hour
41 minutes, of which DRC took about an hour. A sign-off run of the partition on this GDS did not
exist on the machine, so ``levels`` failed, and the partitions' own current was not in the top's
IR-drop analysis (see below).

An earlier attempt at 5f5a6ad was stopped after 1 hour 8 minutes, with DRC not judged. Every
check that both runs made gave the same figures.

::

    PASS  lock, size, placement, structure, design, bench, grid, coverage, crossings,
          parasitics, corners, equiv, macros, rtl, exceptions, clocks, constrained, sdc,
          power, gatesim, routing, mutants, goals
    OPEN  electrical   7 of 13 items passed, 550 s
            fail slew/func/SS: 1472 pins over; worst output4843/A 1.276 ns (at most 0.32), u_part1/scan_out[3]
    OPEN  slack        23 of 36 items passed, 568 s
            fail setup/func/SS: -0.64389 ns (at least 0), scan_in[25] to u_part1/scan_in[1]; 89 of 89126 endpoints miss
            fail output_setup/func/SS: -0.54227 ns (at least 0), u_part3/scan_out[2] to scan_out[58]; 30 of 1262 endpoints miss
            fail hold/func/SS: -0.013728 ns (at least 0), s_axis_tdata[12] to u_in_port.skid_data[12]$_DFFE_PP_/D; 28 of 88925 endpoints miss
            fail min_period/func/SS: -0.082508 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss
            fail hold/func/FF: -0.011559 ns (at least 0), s_axis_tdata[12] to u_in_port.skid_data[12]$_DFFE_PP_/D; 318 of 88925 endpoints miss
            fail hold/shift/SS: -0.28623 ns (at least 0), u_ctl_master.target_wdata[0]$_DFFE_PP_/QN to u_cluster_regs.status[0]$_DFF_P_/D; 66 of 88928 endpoints miss
    OPEN  lvs          6 of 7 items passed, 1900 s
            fail shorts: 1 shorts: VDD to VSS to _000167_ to _000224_ (the database has no metal on M4 at 261.852 263.760 um)
    OPEN  ir           0 of 2 items passed, 2841 s
            fail drop/VDD: 2.9717 % (at most 2), 20.8 mV at clkbuf_leaf_61_clk_core (318.492, 512.73)
            fail drop/VSS: 2.3589 % (at most 2), 16.5 mV at clkbuf_0__045492_ (324.891, 513)
    OPEN  drc          3 of 6 items passed, 6078 s
            fail rule/M4.AUX.3: 13464 of 'M4 may not bend' ... stock blocks have none
            fail rule/M4.S.1: 14446 of 'Min. vertical spacing between M4 : 24nm' ... stock blocks have none
            fail rule/M4.W.3: 53675 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none
            note: 407891 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed
            fail balsam_part: no run of its own has judged this GDS
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row balsam_cluster:record: remove the row
    SIGNOFF FAIL balsam_cluster (not signed off): 23 passed; failed: levels, record; open: ir, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (top only)
     - 97,241
   * - die, core of the spine, cell area
     - 322,613 um2, 48,713 um2, 24,433 um2
   * - wire length
     - 1.41 m
   * - power of the top's own cells on the workload
     - 33.0 mW
   * - setup and hold slack
     - -643.9 ps (scan ports in func), -286.2 ps (shift)
   * - timed endpoints
     - 180,774

Causes
------

- ``drc`` and ``lvs``: the GDS merge. Both levels have a generated via named
  ``VIA45_1_2_58_58``, the partition's with a 120 x 96 nm M4 plate and the top's with 104 x
  24 nm. The merge adds up the shapes of cells that share a name, so every such via in the top
  grew the partition's plate, which bends, has an even-multiple width and reaches the next M4
  track. One of those plates joined VDD, VSS and two scan nets. The final GDS of each level now
  carries its via cells under the level's name (``flow/common/unique_vias.py``).
- ``slack``: the scan ports in functional mode, which run from the south edge to the north
  partitions' chain ends with no register, the partitions' own minimum period (from their -73.0
  ps inside), input hold into the skid buffer, and hold in shift mode between the two clocks.
  The cluster flow's hold margin was 0.010 in the kit's unit of ps, so the flow repaired to 0 ps.
- ``electrical``: 1,348 of the 1,472 pins are test enables of clock gates, grouped by x alone into
  leaves that ran the height of the spine; the rest are port buffers driven by the partitions'
  scan outputs, which in the partition were driven from across its width.
- ``ir``: the power check counted 33.0 mW, the top's own cells. The worst drop is at the north
  and south ends of the spine, up to 52 um past the last row of a rail's bumps. The run of grid,
  power and ir at 5f5a6ad, made while the partition's whole run stood in the build folder, read
  20.2% (VDD) and 21.7% (VSS). We take the difference to be the partitions' current, which the
  sign-off command takes from the partition's own run, so 20.2% and 21.7% stay the figures of
  record.
- ``levels``: the partition's whole run on this GDS was not made on this machine.
- ``record``: the run wrote ``runs/signoff.csv``, so ``balsam_cluster:record`` leaves the pending
  list.

After the rework
----------------

The fixes below were judged by runs of single groups on the reworked layouts (partition and
cluster rebuilt by the flow of 56aacc6 on four threads); the whole run has not been repeated.

- Functional mode takes the chain ports as false paths, with the equivalence proofs as the
  evidence that no flop captures a chain input while ``scan_en`` is 0, and shift mode has no hold
  check between ``clk_ctl`` and ``clk_core``, since no chain mixes them.
- The test enables of the clock gates are walked in serpentine columns, and the partition holds
  its outputs to the 320 ps limit.
- The cluster's hold margin is 20 ps. A run with 40 ps did worse (-11.4 ps at FF on 102
  endpoints, and misses at SS and TT), because its extra buffers moved other input paths.
- The final GDS of each level names its via cells after the level.
- M8 and M9 stand at a 10.8 um pitch, and each bump pad feeds every strap of its rail under it.

::

    OPEN  electrical   7 of 13 items passed, 832 s
            fail slew/func/SS: 13 pins over; worst rebuffer4898/A 0.4448 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 836 s
            fail min_period/func/SS: -0.10251 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss
            fail hold/func/FF: -0.003383 ns (at least 0), s_axis_tdata[163] to u_in_port.main_data[163]$_DFFE_PP_/D; 5 of 88853 endpoints miss
            fail hold/shift/FF: -0.003383 ns (at least 0), s_axis_tdata[163] to u_in_port.main_data[163]$_DFFE_PP_/D; 5 of 88927 endpoints miss
    figures: period_ns=0.714 setup_slack_ns=0.018099 hold_slack_ns=-0.003383

Setup now passes in every mode and corner (+18.1 ps), and the router's own extraction reads
+16.5 ps where it read -93.4 ps on the far dispatch hops; the rework was not aimed at those, and
the cause of the gain has not been traced.
The partitions' minimum period (-102.5 ps) follows from the partition's own setup miss.

``lvs`` passes on the reworked layout: its only failing item was the pending row of the old
short, which the record check asks to remove. ``ir`` passes too, at 1.97% (VDD) and 1.64% (VSS)
with 510 and 570 feed points, but it again counted only the top's own 32.4 mW, as no whole run of
the partition stood beside it. With the partition's own 1.72% the share is exceeded
(``ir-share`` in ``signoff/pending``), and the partitions' current in the top grid is still to be
judged by a whole run of both levels.

::

    FAIL  lvs          7 of 8 items passed, 1110 s
            fail pending/*: nothing fails under the pending row balsam_cluster:lvs: remove the row
    FAIL  ir           2 of 3 items passed, 1463 s
            fail pending/*: nothing fails under the pending row balsam_cluster:ir: remove the row
            note: static, with ideal supplies: VDD at the 510 points of power.sources; VSS at the 570 points of power.sources

DRC on the reworked GDS (658 windows, six jobs) no longer shows M4.AUX.3 or M4.S.1, and M4.W.3
fell from 53,675 markers to 4,401:

::

    OPEN  drc          3 of 4 items passed, 6063 s
            fail rule/M4.W.3: 4401 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (370.10, 520.51) in balsam_cluster ... stock blocks have none
            note: 384723 markers lie in 17 rules that stock blocks break too, and are not judged

All 4,401 lie inside the partitions, at the partition's own M4-to-M5 vias on the SRAMs' supply
stripes, whose 96 nm plates stand alone because the kit's SRAMs have no layout. The partition's
whole run at 5f5a6ad passed DRC on the same vias. The sign-off command asks of a block of our
own an earlier run that passed DRC and LVS on the same GDS, and none stood beside this one.

A run of drc and lvs alone on the reworked partition passed both (``runs/balsam_part_rework.rst``).
A second DRC run of the cluster with that run beside it was started, and had done 235 of its 658
windows when the work was landed. The first run had no M4.W.3 marker in those windows either, so
whether the markers inside the partitions drop out is not known.
