Partition static drop and the clock buffers
===========================================

The partition's whole sign-off run of e193ed8 read a static drop of 1.144% on both rails
against the partition's 1.0% share, after 0.81% and 0.84% on the layout before the RTL
repairs. The worst points were a clock leaf buffer among the return port registers by the
``ret_*`` pins (``clkbuf_leaf_120``, VDD) and one at the top of the gap between the north SRAMs
at x 67 and 82 um (``clkbuf_leaf_171``, VSS). A rebuild of e193ed8 at eight threads gave the
same layout (route -4.8 ps, hold +3.2 ps) and the same sign-off figures (``--only power,ir``:
171.76 mW, 1.1439% and 1.144%).

Cause
-----

The partition is fed at its M5 straps, so its whole drop lies in the M3 pairs, the M3 to M5
vias and the M1 and M2 rails. The rails are 18 nm wide, and a cell's current runs along them
to the nearest M3 pair, up to 5.4 um away where the pairs stand every 10.8 um. In the sign-off
run's power table the clock buffers draw 12.2 mW of the logic's 36.8 mW, and a leaf buffer up
to 43 uW (``clkbuf_leaf_120`` 36 uW). Both worst points are leaf buffers 3 to 4 um from their
nearest pair. The grid is the same over the whole logic, so the drop follows where the clock
tree leaves its largest buffers, and every new placement moves it.

We checked this with the router's own drop analysis (``analyze_power_grid``, every instance's
power set to the sign-off run's, SRAMs included) on the same layout. It reads 1.31% and 1.29%,
with its worst points at the same two places. Its figures below are scaled by 0.87 to compare
with sign-off, and are estimates.

Leaf buffers under the pairs (0fe19b2, reverted)
------------------------------------------------

Commit 0fe19b2 made the partition's post-tree hook centre each clock leaf buffer under an M3
pair that has an M5 strap over it, before the repair and legalization that follow, one buffer
to a pair in each band of eight rows (a buffer with no free pair within 6 um goes to the
nearest one all the same). The grid did not change. It moved 946 leaf buffers by 2,321 um in
all, and the layout routed with no router violation.

.. list-table::
   :header-rows: 1

   * - check
     - e193ed8
     - 0fe19b2
   * - drop, router's analysis with the sign-off's powers (unscaled)
     - 1.31%, 1.29%
     - 0.69%, 0.67%
   * - sign-off drop, VDD
     - 1.1439%
     - 0.61% (``ir/VDD.log`` of the whole run; VSS not read when the run was stopped)
   * - sign-off setup, SS func
     - -5.0 ps, 15 endpoints (``dsp_valid`` into clock-gate enables)
     - -2.3 ps, 10 endpoints (the same paths)
   * - sign-off clock slew at TT
     - passes
     - 213.5 ps on 4 register clock pins against 60 ps (``u_encoder.g_lane[2].u_shift_lane.lane_in[73]``)
   * - route (router's extraction)
     - -4.8 ps (TNS -33 ps), hold +3.2 ps
     - +1.4 ps (TNS 0), hold +2.8 ps
   * - cluster route on the partition's views
     - -3.5 ps, hold +10.0 ps
     - -0.6 ps, hold +11.2 ps

The whole sign-off run of 0fe19b2 passed 18 groups (LVS, power, coverage with 99.5% of lines
and 99.0% of branches, electrical, equiv among them) and failed slack and clocks before it was
stopped for the landing, with DRC, gate-level simulation, mutants and the VSS drop still
running. A fresh-clone landing trial of 0fe19b2 with the cluster's route row at -0.6 ps passed
33 of 33 steps in 72 minutes beside that run. The layout mends the drop, but it loses the
clock slew that the run of e193ed8 recovered: a moved leaf buffer now drives register clock
pins over a longer wire. The change was therefore reverted, and the next layout run keeps the
leaf buffers by the pairs while bounding each move by its sinks' spread.

Moving every clock buffer (2,271, 5,709 um in all) read 0.60% and 0.55% (estimate) on its own
layout, but its route read -46.5 ps (the north-west SRAMs' read data into the rate matcher's
fetch registers, a 74 fF net of fanout 6 that the routed ECO did not buffer, and ``dsp_data``
into its skid buffer). Moving only the leaf buffers more than 2.7 um from a pair (354) left
0.80% (estimate on the tree of e193ed8) and read -60.7 ps in the routed ECO's first round.

Trials not kept
---------------

Grid changes were tried first, judged by the same analysis on the layout of e193ed8 and then
by layout runs of eight threads.

.. list-table::
   :header-rows: 1

   * - change to the grid
     - drop, estimate on the layout of e193ed8 (VDD, VSS)
     - layout run
   * - M3 pairs under every M5 strap (pitch 5.4 um)
     - 0.74%, 1.01%
     - detailed route still at 16 to 20 violations by the south-west inner corner after 35
       minutes; stopped
   * - the same, cut back within 15 um of the south pairs' inner corners
     - 0.74%, 1.01%
     - routed; -103 ps in the first round of the routed ECO; stopped
   * - the same, each M3 to M5 via with two cuts
     - 0.70%, 0.97%
     - route -41.0 ps (north-west SRAM reads into the rate matcher); 7,378 router markers
       from the two-cut vias (shapes on M4 that are not rectangles, shorts by SRAM pins)
   * - pairs under every M5 strap east of the SRAMs, two-cut vias
     - 0.89%, 0.97%
     - route -19.0 ps (``dsp_valid``); 5,724 router markers from the two-cut vias; its own
       layout 1.38% (three leaf buffers side by side at x 190, y 37 um)
   * - east pairs, pairs at both edges of each channel between SRAMs
     - 0.81%, 0.91%
     - stopped after the tree: leaf buffers side by side at x 190, y 38 um, 1.4% and 1.7%
   * - the same, M3 to M5 vias every 1.08 um
     - 0.75%, 0.81%
     - stopped after the tree: 2.7% at the same place
   * - either, with every clock buffer centred under the pairs
     - 
     - router violations by the south-west inner corner that did not settle (40 to 190, and
       87 after 30 passes); stopped

The grid changes leave the drop to where the tree puts its leaf buffers, and with a few of
them side by side every such layout read over 1.0%. The two-cut vias as drawn break the
router's rules.

Not checked
-----------

The estimates come from the router's analysis scaled to one sign-off run. The cluster was not
signed off on the partition views of 0fe19b2, and ``make ir-top`` was not run on its power
map. The layout runs were made at eight threads, as the landing checks make them.
