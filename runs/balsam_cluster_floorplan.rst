Cluster floorplan on the partition abstract
===========================================

This is the first placement of the cluster on the real partition abstract, written by the
partition flow of the same checkout. Both levels are at RTL commit ``bfd1682``. The partition went
through synthesis, placement, clock tree and global route, and its LEF and slow, typical and fast
views were written from ``5_1_grt``, with parasitics estimated from placement because the partition
is not routed yet. The cluster was then taken through placement, clock tree and global route.

.. image:: images/balsam_cluster_placement.png
   :width: 480

Floorplan
---------

The outline script sizes the spine from the top's cells at 45% and sets the die around the four
partitions. The floorplan check passes on the placed DEF.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - measured
   * - partition outline
     - 228 um square
     - 255.42 um square
   * - top cells (synthesized)
     - 35,000 cells, 12,000 um2
     - 100,393 cells (42,578 registers), 19,388 um2
   * - top cells counted as scan flops
     -
     - 22,491 um2
   * - spine width
     - 30 to 40 um
     - 96.66 um
   * - channel between north and south partitions
     - at most 10 um
     - 8.10 um
   * - die
     - about 500 x 470 um
     - 611.82 x 523.26 um
   * - placed spine utilization
     -
     - 47.1% (23,720 um2 of movable cells)

The spine is two and a half times the planned width because the top has almost twice the planned
cell area. In the picture the four staging buffers (7,000 um2) fill the south part of the spine
and the two output paths (5,000 um2) the north part, with the order queues in the middle and the
control port just below them, level with the channel. The dispatch and return station regions
hold 1,560 cells each at the two ends.

Timing and route
----------------

Timing is at the slow corner with the flow constraints, as the flow reports it.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - placement
     - +14.6
     - 0
   * - clock tree
     - -461.4
     - -4,405
   * - global route
     - -454.7
     - -4,792

With views written from the partition's ``3_place`` instead (no clock tree in the partition),
the same cluster netlist places at -2.5 ps WNS and -3.5 ps TNS. The worst path is again in a
``tb_params`` divider, so the other views only moved the timing-driven placement a little.

Global route leaves 97 tracks of overflow, 44 of them on M3, 27 on M5 and 24 on M7. The
tightest area is at the north end of the spine, where the symbol outputs leave:

::

    Total         17292845       2552663           14.76%             2 /  4 / 97
    [INFO GRT-9011] Tightest area (269.0, 507.3) (271.3, 509.6) um: 105% of what detailed routing can fill

.. image:: images/balsam_cluster_congestion.png
   :width: 480

The worst paths after the tree are constraint faults, not logic:

::

    scan_in[7] -> u_ctl_master.read_data[12] SI     -454.7 ps
    rst_core_n -> u_core_reset_ctl.meta             -176.5 ps
    rst_core_n -> u_core_reset.meta                 -174.4 ps

Chain 7 now holds the clk_ctl flops (below), but its ports are still constrained on clk_core, so
the crossing bound of 714 ps is applied on top of an input delay at the core's mean clock
arrival. The reset pin has the same problem, with an input delay at the mean arrival under its
714 ps bound. Past these, the worst logic paths are in the staging buffers (-82 ps, ``read_select``
to ``head_row``) and the header dividers of ``tb_params`` (-71 ps). The tree for ``clk_core`` reports
latencies of 239 to 647 ps (408 ps of skew) over its 42,473 sinks.

Scan chains
-----------

The stitcher now traces each flop's clock back to its port and never mixes clocks in a chain.
The order of ``SCAN_CHAIN_CLOCKS`` gives clk_core chains 0 to 6 and clk_ctl chain 7. The
synchronizer pattern was also narrowed to the two synchronizer stages, because it had kept the
delay, reset and port-hold flops of the partition's reset synchronizer plain.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - cluster chains on one clock
     - chains 2 and 6 mixed (64 and 31 clk_ctl flops), on the earlier stand-in placement
     - 7 chains of 6,066 to 6,067 on clk_core, chain 7 of 95 on clk_ctl
   * - partition plain flip-flops
     - 7, three of them outside the synchronizer stages
     - 4, all synchronizer stages
   * - cluster plain flip-flops
     -
     - 18, all synchronizer stages

Open
----

- The constraints must put ``scan_in[7]`` and ``scan_out[7]`` on clk_ctl, and the reset pins'
  input delays must not take the mean clock arrival under their 714 ps bounds.
- The spine is 97 um wide against the planned 30 to 40 um, and the plan's die size follows from
  the top's cell area.
- Clock skew of 408 ps on clk_core is unchecked against the port budgets.
- The partition view rests on a global-routed partition with estimated parasitics, so every
  figure above that crosses a partition pin is an estimate. Flat timing, hold and detailed route
  were not run.
