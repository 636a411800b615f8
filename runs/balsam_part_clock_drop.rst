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

Leaf buffers under the pairs
----------------------------

The partition's post-tree hook centres each clock leaf buffer under an M3 pair that has an M5
strap over it, before the repair and legalization that follow, one buffer to a pair in each
band of eight rows (a buffer with no free pair within 6 um goes to the nearest one all the
same). The grid does not change. The step moves 946 leaf buffers by 2,321 um in all. It was
first landed as 0fe19b2 and reverted, because its whole sign-off run failed clock slew at TT on
4 register clock pins; it stands again from a0a970a.

The slew came from routing, not from the moves. The 4 pins are the far registers of one leaf
net, ``clknet_leaf_184_clk_core``, with 4 registers at x 36 to 41, y 88 to 93 um and 9 at x 51
to 58, y 64 to 72 um, on both sides of the south-west pair's inner corner, which is the most
crowded place of the global route (146% of what detailed routing can fill near (46.7, 88.9)).
Its buffer moved 3.3 um. On the layout of e193ed8 the same net has 62 um of wire and 11.2 fF;
on that of 0fe19b2 it had 229 um and 34.3 fF, 162 um of it on M5, because the global router had
sent it round by the core's south edge (its guides reach y = 0) while clearing the overflow.
Our own timing with the flow's extraction read 198.8 ps at TT on the 4 pins (sign-off 213.5).
Of all the clock nets of the three routed layouts we read (the partition of e193ed8 and of
0fe19b2, the cluster of 0fe19b2), only two of 0fe19b2 have a wire longer than 1.5 times the
rectilinear spanning tree of their pins plus 10 um: this one (2.34 of the bound) and
``clknet_0__028209_`` (1.12); every other lies within 0.76. Setting a length bound on the clock
nets before global routing changed nothing in the global route (same wirelength to the micron).
Routing the net again on the routed design, after its wire is destroyed, gives a direct guide
(105 um of guide boxes instead of 314), since the global router then sees the congestion that
the detailed wires leave.

So the route stage now finds every clock net over that bound after detailed routing, routes it
again from new guides, and checks the bound once more (3b5e962). On the partition it found the
same two nets, routed them again with no router violation left, and found none after. The
routed ECO then started with hold at -1.6 ps instead of -40.7 ps (the far registers had been
clocked late). The cluster's flow found none.

.. list-table::
   :header-rows: 1

   * - check
     - e193ed8
     - 0fe19b2 (stopped)
     - a0a970a
   * - drop, router's analysis with the sign-off's powers (unscaled)
     - 1.31%, 1.29%
     - 0.69%, 0.67%
     - 0.69%, 0.68%
   * - sign-off drop, VDD and VSS (limit 1.0%)
     - 1.1439%, 1.144%
     - 0.61%, not read
     - 0.61%, 0.59%
   * - sign-off setup, SS func
     - -5.0 ps, 15 endpoints (``dsp_valid`` into clock-gate enables)
     - -2.3 ps, 10 endpoints (the same paths)
     - -1.4 ps, 2 endpoints, 1.8 ps in all (``dsp_data[65]`` into its skid register)
   * - sign-off hold, every mode and corner
     - met
     - met
     - met
   * - sign-off clock slew at TT (limit 60 ps)
     - passes
     - 213.5 ps on 4 register clock pins
     - passes
   * - route (router's extraction)
     - -4.8 ps (TNS -33 ps), hold +3.2 ps
     - +1.4 ps (TNS 0), hold +2.8 ps
     - -3.0 ps (TNS -6.8 ps, 3 endpoints), hold +3.0 ps
   * - cluster route on the partition's views
     - -3.5 ps, hold +10.0 ps
     - -0.6 ps, hold +11.2 ps
     - +6.7 ps, hold +8.9 ps

The worst points of the sign-off drop of a0a970a lie at the east edge by the ``ret_*`` pins again,
4.27 mV at ``clkbuf_0__028186_`` (245.78, 145.53) on VDD and 4.15 mV at ``clockgate$_319``
(244.57, 145.26) on VSS, at 172 mW. The route row's -3.0 ps is at
``u_encoder.u_core_solve.row1_n[102]`` into ``total_top`` and at ``dsp_data[65]`` and ``[68]``;
sign-off reads the encoder path met and ``dsp_data[65]`` at -1.4 ps, behind a BUFx3 port buffer
whose output has 121 ps of slew. A fresh-clone landing trial at b04e702, with the partition's route
row at -3.0 ps and no cluster route row, passed 33 of 33 steps in 68 minutes beside the
partition's whole run; its partition flow gave the same route figures as the run above.

The whole sign-off run of a0a970a passed 25 groups, among them clocks, DRC (136 of 676 windows,
0 beyond the stock blocks' markers), LVS, electrical, gate-level simulation (24 of 24), power
(171.8 mW), coverage (99.54% of lines, 98.98% of branches) and mutants (29 of 30, 20 of 20 in
control logic). Its drop passed both rails; the ir group read FAIL only on the pending row for
the drop, which the run showed met and which is removed. Slack stays open on the 1.4 ps above.
The run took 186 minutes at eight jobs beside the landing trial and the cluster flow; gate-level
simulation ended last, with 44 minutes for each of its four table runs.

Excerpt of the run's report and ``ir/VDD.log``, ``ir/VSS.log``:

::

    OPEN  slack        35 of 36 items passed, 2323 s
            fail setup/func/SS: -0.001447 ns (at least 0), dsp_data[65] to u_dsp_port.u_skid.main_data[65]$_DFFE_PP_/D; 2 of 55459 endpoints miss, by 0.001828 ns in all
    PASS  clocks       10 of 10 items passed, 6178 s
    FAIL  ir           2 of 3 items passed, 6610 s
            fail pending/*: nothing fails under the pending row balsam_part:ir: remove the row
    SIGNOFF FAIL balsam_part (not signed off): 25 passed; failed: ir; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    VDD  Worstcase IR drop: 4.27e-03 V  Percentage drop  : 0.61 %
    VSS  Worstcase IR drop: 4.15e-03 V  Percentage drop  : 0.59 %

.. image:: images/balsam_part_leaf_buffers_routed.png
   :width: 60%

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

Cluster on the partition's views of a0a970a
-------------------------------------------

The cluster's flow on the partition's views routed at +6.7 ps with hold +8.9 ps and no router
violation; its route stage found no clock net over the length bound.

Its whole sign-off run ran out of memory at 12 jobs after 38 minutes and at 8 jobs after 54
minutes. Each time the run's own process held 19.4 to 19.7 GB, beside a routing-check session of
16.5 GB. At four jobs it ran with nothing beside it but the group run and the check below, and
it was stopped after more than 4.5 hours, still judging DRC (80 of 658 windows) and mutants.
The groups it judged:

- size, placement, structure, design, crossings, grid, macros, equiv, parasitics, corners,
  LVS, rtl, coverage, bench, exceptions, clocks, constrained, sdc, routing and gate-level
  simulation (24 of 24) pass;
- slack is open only on the partitions' minimum period, 717.2 ps against 714 on each of the
  four copies (its pending row); every setup and hold check of the cluster's own paths is met
  (+0.6 ps at SS in func, hold +8.3 ps at FF);
- electrical is open on 23 pins over the 0.32 ns slew limit at SS (9 at TT, 7 at FF), worst
  0.406 ns at ``rebuffer4849/A`` on ``ctl_addr[2]``, port nets of about 266 um along the west
  channel (17 pins at e193ed8);
- power and ir passed, but on the top alone: 32.1 mW, and a drop of 1.35% and 1.40%.

Those two figures do not count. The partition's final GDS had been written again by a rebuild of
the final step after the partition's run, from the same database, and only its timestamps
changed. The run keys a block's own run to its GDS, so it found none and took each partition at
0 W. We restored the file that the partition's run read (the same bytes with the timestamps of
04:05:43, sha256 ``b74b92f8...``) and ran power, ir and levels again with ``--only``. The final
GDS is now written without timestamps, so a rebuild gives the same file.

With the partitions' own runs found, power passes at 719.4 mW (each partition with the 171.8
mW of its own run). The sign-off drop reads 9.07% on VDD and 9.38% on VSS, worst at the middle
of ``u_part3`` and ``u_part0``, the same figures as on the cluster of e193ed8, since the check
still loads each partition on its centre line (the ``tool:`` row stays). Levels is open,
because the partition's run ended FAIL on its stale drop row::

    PASS  power        4 of 4 items passed, 3104 s
            note: each balsam_part counts with the 171.8 mW of its own run
    OPEN  ir           0 of 2 items passed, 4074 s
            fail drop/VDD: 9.0717 % (at most 2), 63.5 mV at u_part3 (485.964, 396.63)
            fail drop/VSS: 9.3813 % (at most 2), 65.7 mV at u_part0 (129.383, 130.95)
    OPEN  levels       0 of 1 items passed, 0 s
            fail balsam_part: build/signoff/balsam_part/report.json says FAIL

``make ir-top`` on this cluster, with the partition's power map and 171.8 mW a copy, reads 1.74%
on VDD and 1.79% on VSS against 2.0% (1.76% and 1.78% at e193ed8). With the partition's 0.61% and
0.59% that gives 2.35% and 2.38% against 3%, both from layouts of a0a970a.

The partitions' minimum period comes from the views, which are written on the router's
extraction. That extraction gives the partition 398.4 pF on its nets where the sign-off's gives
367.8 pF (8.3% more). In one timing session with the views' constraints, the path
``u_encoder.u_core_solve.row1_n[102]`` to ``total_top`` reads -3.2 ps with the router's
parasitics and +5.6 ps with the sign-off's. With the sign-off's, the worst register path is
+3.9 ps (710.1 ps), so the miss rests on the extraction used for the views. The views were not
changed.

Excerpt of the report of the run at four jobs::

    OPEN  slack        35 of 36 items passed, 3259 s
            fail min_period/func/SS: -0.003203 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss, by 0.01281 ns in all
    OPEN  electrical   7 of 13 items passed, 3210 s
            fail slew/func/SS: 23 pins over; worst rebuffer4849/A 0.406 ns (at most 0.32), rebuffer4861/A 0.404 ns (at most 0.32)
    PASS  lvs          7 of 7 items passed, 3959 s
    PASS  routing      6 of 6 items passed, 13320 s
    PASS  gatesim      24 of 24 items passed, 16298 s

Not checked
-----------

The router's drop analysis figures are estimates. The cluster's DRC and mutants were not judged on the layout of a0a970a, and its runs here were made in a second
checkout, where the lock group found no locked limits to compare (the limits are the same
files). The layout runs were made
at eight threads, as the landing checks make them; the landing trial rebuilt the same
partition from a clean clone.
