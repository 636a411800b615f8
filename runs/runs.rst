Runs
====

One row per run that decided something. Timing is at the slow corner with OCV and uncertainty
(setup) as the flow reports it at that stage; overflow is the global router's total; area is the
standard-cell area of the synthesized netlist (SRAMs, 19,663 um2, come on top). DRC counts are from the detailed router.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-run5
     - ``balsam_part``
     - working tree between 4645c3e and dd197a3
     - global route
     - -16.5 (place), -71.6 (tree)
     - -1.2 (place)
     - not checked
     - 180,220
     - not run
     - 17,731
     - ``balsam_part_floorplan.rst``
   * - part-util50
     - ``balsam_part``
     - working tree between 4645c3e and dd197a3
     - global route
     - -43.7 (place)
     -
     - not checked
     - 74,578
     - not run
     - 17,731
     - ``balsam_part_floorplan.rst``
   * - part-dens50
     - ``balsam_part``
     - working tree between 4645c3e and dd197a3
     - global route
     - -82.1 (place)
     -
     - not checked
     - 196,565
     - not run
     - 17,731
     - ``balsam_part_floorplan.rst``
   * - part-run8
     - ``balsam_part``
     - dd197a3 with rate-matcher changes then in progress
     - global route
     - -78.7 (place), -115.6 (tree)
     - -37.5 (place), -76.5 (tree)
     - not checked
     - 155,514
     - not run
     - 17,975
     - ``balsam_part_floorplan.rst``
   * - bench-workload
     - ``balsam_cluster``
     - dd197a3
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``workload_rate.rst``
   * - part-ci
     - ``balsam_part``
     - bfd1682
     - global route
     - -99.1 (place), -102.5 (tree), -530.0 (global route)
     - not recorded
     - not checked
     - not recorded
     - not run
     - 17,571
     - ``balsam_cluster_floorplan.rst``
   * - cluster-ci
     - ``balsam_cluster``
     - bfd1682
     - global route
     - +14.6 (place), -461.4 (tree), -454.7 (global route)
     - 0 (place), -4.4 (tree), -4.8 (global route)
     - not checked
     - 97
     - not run
     - 19,388
     - ``balsam_cluster_floorplan.rst``
   * - part-0663028
     - ``balsam_part``
     - 0663028
     - placement
     - -59.0 (place)
     - -12.2 (place)
     - not checked
     - not run
     - not run
     - 18,076
     - worst path inside a shift lane's rotator
   * - part-fp-final4
     - ``balsam_part``
     - RTL of 11:08 (one netlist for the floorplan study)
     - global route
     - -14.5 (place)
     - -0.6 (place)
     - not checked
     - 1,802
     - not run
     - 18,151
     - ``balsam_part_floorplan.rst``
   * - part-size-17
     - ``balsam_part``
     - 253ff32 (working tree)
     - placement
     - +4.4 (place)
     - 0 (place)
     - not checked
     - not run
     - not run
     - 17,475
     - ``balsam_part_size.rst``
   * - cluster-cts-verify
     - ``balsam_cluster``
     - RTL of 11:30, partition views from the 08:32 partition
     - global route
     - -28.9 (place), -40.3 (tree), -43.1 (global route)
     - -2.9 (place), -2.8 (tree), -1.6 (global route)
     - -8.3 ps WNS, -0.2 ns TNS (global route)
     - 89
     - not run
     - 19,388
     - ``balsam_cluster_clock_tree.rst``
   * - bench-workload-2
     - ``balsam_cluster``
     - 1281353
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``workload_rate.rst`` (16.000 symbols per cycle)
   * - part-2edc3b5
     - ``balsam_part``
     - 2edc3b5
     - detailed route (stopped, unrouted nets)
     - +9.1 (place), -61.6 (tree), -296.0 (global route)
     - 0 (place), -22.3 (tree), -245.6 (global route)
     - not checked
     - 13,366
     - 831
     - 17,532
     - ``balsam_part_route.rst``
   * - cluster-2edc3b5
     - ``balsam_cluster``
     - 2edc3b5 with the row inset
     - detailed route
     - +15.4 (place), +3.0 (tree), +6.9 (global route)
     - 0
     - not checked
     - 235
     - 0 (7,576 before the row inset)
     - 19,236
     - ``balsam_cluster_route.rst``
   * - part-lanes-back
     - ``balsam_part``
     - 253ff32 with ``shift_lane`` of 1281353
     - placement, judged by a global route of the placement
     - -11.3 (place)
     - -0.06 (place)
     - not checked
     - 2,620 after placement (9,771 for 253ff32 judged the same way)
     - not run
     - 17,947
     - ``balsam_part_route.rst``
   * - part-5f5a6ad
     - ``balsam_part``
     - 5f5a6ad with the flow of 64a547e
     - GDS and a whole sign-off run
     - -100.4 (place), -72.9 (tree), -125.2 (global route, repaired), -82.5 (route), -73.0 (sign-off)
     - -11.9 (place), -10.6 (tree), -39.4 (global route), -16.0 (route), -12.7 (sign-off)
     - sign-off: +1.5 ps func at FF, -6.3 ps shift at FF
     - 2,632
     - 0
     - 17,707
     - ``balsam_part_route.rst``
   * - cluster-64a547e
     - ``balsam_cluster``
     - 5f5a6ad with the flow of 64a547e, views of part-5f5a6ad
     - GDS
     - -83.4 (place), -113.7 (tree), -103.7 (global route), -93.4 (route)
     - -0.5 (place), -1.8 (tree), -1.7 (global route), -1.3 (route)
     - not checked
     - 428
     - 0
     - 19,236
     - ``balsam_cluster_route.rst``
   * - cluster-ffb92f9
     - ``balsam_cluster``
     - 5f5a6ad with the flow of ffb92f9, views of part-5f5a6ad
     - GDS and a sign-off run of every check but DRC
     - -93.4 (route), -643.9 (sign-off, scan ports in func)
     - -1.3 (route), -13.3 (sign-off)
     - sign-off: -11.6 ps func at FF, -286.2 ps shift at SS
     - 428
     - 0 (router); sign-off DRC not finished
     - 19,236
     - ``balsam_cluster_signoff.rst``

   * - cluster-e826f33
     - ``balsam_cluster``
     - e826f33 (RTL of 5f5a6ad), views of the partition built with it
     - GDS and a whole sign-off run, finished
     - -93.4 (route), -643.9 (sign-off, scan ports in func)
     - -1.3 (route), -13.3 (sign-off)
     - sign-off: -11.6 ps func at FF, -286.2 ps shift at SS
     - 428
     - 0 (router); sign-off DRC 81,585 markers in three M4 classes
     - 19,236
     - ``balsam_cluster_signoff.rst``
   * - part-halo
     - ``balsam_part``
     - e826f33 with an SRAM grid halo of 0.3 um
     - GDS
     - -209.5 (global route, repaired), -77.8 (route)
     - -52.4 (global route), -16.4 (route)
     - not checked
     - 3,464
     - 0
     - 17,707
     - ``balsam_part_rework.rst``
   * - part-lanecopy
     - ``balsam_part``
     - deffcd8 with a copy of the block constants in each lane (not kept)
     - detailed route, not clean
     - -239.4 (global route, repaired)
     - -97.8 (global route)
     - not checked
     - 7,805
     - 104
     - not read
     - ``balsam_part_rework.rst``
   * - part-rework
     - ``balsam_part``
     - 56aacc6
     - GDS, runs of single sign-off groups
     - -185.3 (global route, repaired), -101.8 (route), -90.4 (sign-off)
     - -41.3 (global route), -15.0 (route), -12.8 (sign-off)
     - sign-off: met in func, -2.1 ps shift at FF
     - 3,694
     - 0
     - 17,707
     - ``balsam_part_rework.rst``
   * - cluster-rework
     - ``balsam_cluster``
     - 56aacc6, views of part-rework
     - GDS, runs of single sign-off groups
     - +10.2 (global route), +16.5 (route), +18.1 (sign-off)
     - 0 (route), 0 (sign-off)
     - sign-off: -3.4 ps at FF on five input endpoints
     - 491
     - 0 (router); sign-off DRC clean of the three M4 classes in the windows run
     - 19,236
     - ``balsam_cluster_signoff.rst``
   * - part-eco
     - ``balsam_part``
     - aedd4a1
     - GDS, runs of single sign-off groups
     - -185.3 (global route), -101.8 (route before the ECO), -22.8 (route), -32.4 (sign-off)
     - -41.3 (global route), -0.42 (route), -1.01 (sign-off)
     - sign-off: met in func (+7.2 ps at FF), -3.1 ps shift at FF on 11 control inputs
     - 3,694
     - 0
     - 17,707
     - ``balsam_part_eco.rst``
   * - cluster-eco
     - ``balsam_cluster``
     - aedd4a1, views of part-eco
     - GDS, runs of single sign-off groups
     - -2.6 (global route), +14.7 (route), +19.1 (sign-off)
     - 0 (route), 0 (sign-off)
     - sign-off: -1.8 ps shift at FF on one scan input; partitions' minimum period -3.8 ps
     - not read
     - 0
     - not read
     - ``balsam_part_eco.rst``
   * - bench-short-packets
     - ``balsam_cluster``
     - 3be08b7
     - RTL simulation, coverage (99.23% of lines, 99.02% of branches)
     -
     -
     -
     -
     -
     -
     - ``test_gaps.rst``
   * - part-idle-mutants
     - ``balsam_part``
     - 3be08b7
     - RTL simulation, mutants (28 of 30, 20 of 20 in control logic)
     -
     -
     -
     -
     -
     -
     - ``test_gaps.rst``
   * - part-trim
     - ``balsam_part``
     - 5f5a6ad; trim of the SRAM via plates, control inputs 10 ps earlier (6 threads)
     - route
     - -16.8
     - -0.37
     - +1.5
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-ungated
     - ``balsam_part``
     - 5f5a6ad; as part-trim, port stations without clock gates (6 threads)
     - detailed route, stopped on 77 shorts
     - -244.9 (global route)
     - -119.2 (global route)
     - not reached
     - not read
     - 77 shorts
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-straps
     - ``balsam_part``
     - 5f5a6ad; as part-trim, channel straps (5 threads)
     - route
     - -49.1
     - -1.40
     - +10.1
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-budgets
     - ``balsam_part``
     - 5f5a6ad; as part-straps, derived port budgets in the flow
     - detailed route, stopped
     - -165.3 (global route)
     - -19.2 (global route)
     - not reached
     - not read
     - 82
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-corners
     - ``balsam_part``
     - 5f5a6ad; as part-budgets, rows cut out of the inner corners
     - detailed route, stopped
     - -216.0 (global route)
     - -44.8 (global route)
     - not reached
     - not read
     - 3
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-reroute
     - ``balsam_part``
     - 5f5a6ad; as part-corners, violating nets routed again in two rounds
     - detailed route, stopped
     - -216.0 (global route)
     - -44.8 (global route)
     - not reached
     - not read
     - 2
     - not read
     - ``balsam_part_grid_ports.rst``
   * - cluster-margins
     - ``balsam_cluster``
     - 5f5a6ad; chain inputs 30 ps early and a 30% slew margin in the flow
     - route
     - -26.7
     - -0.29
     - -3.2
     - not read
     - 0
     - not read
     - ``balsam_cluster_margins.rst``
   * - cluster-ir-top
     - ``balsam_cluster``
     - layout of b34eb5c with the partition LEF it was routed against; ``make ir-top``
     - static drop of the top grid with the partitions' current spread over their M5 straps:
       4.96% VDD, 4.39% VSS (limit 2.0%); 1.76% and 1.84% with M6 at 5.4 um, M7 at 10.8 um
       and an edge row of bumps for each rail (trial in the check, not in the flow)
     - not checked
     - not checked
     - not checked
     - not read
     - not checked
     - not read
     - ``balsam_cluster_ir_top.rst``
   * - part-trim8
     - ``balsam_part``
     - 5f5a6ad; via trim, control inputs 10 ps early (8 threads)
     - GDS
     - -16.8
     - -0.37
     - +1.5
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-corner15
     - ``balsam_part``
     - 5f5a6ad; derived budgets, via trim, channel straps, corner cut 15 um
     - detailed route, stopped
     - -210.6 (global route)
     - not read
     - not reached
     - not read
     - 61
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-budgets2
     - ``balsam_part``
     - 5f5a6ad; derived budgets, via trim, control inputs
     - detailed route, stopped
     - -253.5 (global route)
     - -31.6 (global route)
     - not reached
     - not read
     - 141
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-eco-margins
     - ``balsam_part``
     - 5f5a6ad; as part-trim8, routed ECO 10 ps past zero and to a 305 ps slew (30a713f)
     - GDS
     - -16.8
     - -0.37
     - +1.5
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - cluster-eco20
     - ``balsam_cluster``
     - 5f5a6ad; routed ECO with a 20 ps hold margin
     - GDS
     - +9.4
     - 0.0
     - +20.1
     - not read
     - 0
     - not read
     - ``balsam_cluster_eco.rst``
   * - cluster-eco5
     - ``balsam_cluster``
     - 5f5a6ad; routed ECO with a 5 ps hold margin (4e4c89f)
     - GDS
     - +13.6
     - 0.0
     - +12.5
     - not read
     - 0
     - not read
     - ``balsam_cluster_eco.rst``
   * - cluster-eco5-views
     - ``balsam_cluster``
     - 5f5a6ad; as cluster-eco5, on the views of part-eco-margins
     - GDS
     - +5.7
     - 0.0
     - +10.9
     - not read
     - 0
     - not read
     - ``balsam_cluster_eco.rst``
   * - part-straps2
     - ``balsam_part``
     - 5f5a6ad; landed flow with channel straps (ce8b0f0)
     - GDS
     - -49.1
     - -1.40
     - +4.6
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - cluster-straps-views
     - ``balsam_cluster``
     - 5f5a6ad; landed cluster flow on the views of part-straps2 (a190ebd)
     - GDS
     - +6.5
     - 0.0
     - +5.1
     - not read
     - 0
     - not read
     - ``balsam_cluster_eco.rst``
   * - part-scanout-flow
     - ``balsam_part``
     - 5f5a6ad; landed flow with the chain outputs' functional bound in the flow constraints
     - detailed route (stopped: 26 router violations at the south-west inner SRAM corner)
     - -247.8 (global route)
     - -57.7 (global route)
     - +1.1 (global route)
     - not read
     - 26
     - not read
     - ``balsam_part_grid_ports.rst``
   * - part-eco-bounds
     - ``balsam_part``
     - 5f5a6ad; landed flow, ECO with the chain outputs' functional bound, 20 ps margin, 285 ps slew
     - GDS
     - -49.1
     - -1.40
     - +4.5
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - cluster-grid
     - ``balsam_cluster``
     - 5f5a6ad; M6 at 5.4 um and M7 at 10.8 um, on the views of the landed partition
     - GDS
     - +2.5
     - 0.0
     - +5.4
     - 608 tiles
     - 0
     - not read
     - ``balsam_cluster_ir_top.rst``
   * - cluster-port-buffers
     - ``balsam_cluster``
     - 5f5a6ad; cluster-grid with the input port buffers moved to their pins (not kept)
     - GDS
     - +4.4
     - 0.0
     - +5.3
     - 520 tiles
     - 0
     - not read
     - ``balsam_cluster_eco.rst``
   * - part-eco-ctl20, part-eco-ctl40
     - ``balsam_part``
     - 5f5a6ad; part-eco-bounds with the control inputs' ECO hold against an arrival 20 or 40 ps early (not kept)
     - GDS
     - -49.1
     - -1.40
     - +4.5
     - not read
     - 0
     - not read
     - ``balsam_part_grid_ports.rst``
   * - cluster-eco-bounds
     - ``balsam_cluster``
     - 5f5a6ad; cluster flow of bf186a6 (cluster-grid) on the views of part-eco-bounds
     - GDS
     - +1.3
     - 0.0
     - +6.1
     - not read
     - 0
     - not read
     - ``balsam_cluster_ir_top.rst``
   * - clean-6a35e55
     - both
     - 5f5a6ad; ``make signoff`` from a clean checkout of 6a35e55 (partition whole run; cluster's slack, electrical, power and ir groups alone)
     - GDS, sign-off
     - partition -7.4 and -28.7 (scan output) at sign-off; cluster +5.9
     - not read
     - partition +1.0, cluster +4.7 (sign-off, FF)
     - not read
     - 0
     - 21,383 (partition, routed)
     - ``signoff_6a35e55.rst``
   * - part-repairs
     - ``balsam_part``
     - RTL repairs (start gate, row starts, read data) on the landed flow
     - detailed route (stopped: 40 to 350 violations at the south-west inner corner through every restart)
     - -1,105.7 (global route)
     - -66.18 (global route)
     - -58.5 (global route)
     - 12,072
     - 351
     - 17,416
     - ``rtl_repairs.rst``
   * - part-corner-capacity
     - ``balsam_part``
     - as part-repairs, global routing capacity halved within 15 um of each inner corner (from part-repairs' tree)
     - GDS
     - -47.4
     - -2.11
     - +3.0
     - 48,998 (in the cut regions)
     - 0
     - 17,416
     - ``rtl_repairs.rst``
   * - part-density62
     - ``balsam_part``
     - as part-repairs, placement density 0.62 (not kept)
     - detailed route (stopped at 67 violations)
     - -262.8 (global route)
     - -122.61 (global route)
     - +2.6 (global route)
     - 9,599
     - 67
     - 17,416
     - ``rtl_repairs.rst``
   * - cluster-staging29
     - ``balsam_cluster``
     - RTL repairs with 29-row staging buffers, on the landed partition's views
     - GDS
     - +0.7
     - 0.0
     - +6.8
     - 85
     - 0
     - 23,951
     - ``rtl_repairs.rst``
   * - cluster-staging26
     - ``balsam_cluster``
     - RTL repairs with 26-row staging buffers, on the landed partition's views
     - GDS
     - +6.9
     - 0.0
     - +10.2
     - 6
     - 0
     - 22,585
     - ``rtl_repairs.rst``
   * - clean-88972ed
     - both
     - RTL repairs; whole sign-off runs of both levels on the clean checkout at 88972ed
     - GDS, sign-off
     - partition -53.5 at sign-off (-47.4 route); cluster +6.8 at sign-off (+2.2 route)
     - partition -0.25 at sign-off
     - partition -8.5 (shift, FF), cluster +2.2 (FF)
     - not read
     - 0
     - 21,497 (partition, routed); 30,957 (cluster, routed)
     - ``rtl_repairs.rst``
   * - part-keepouts
     - ``balsam_part``
     - RTL of 88972ed; keep-outs for legalization and kept buffers (26669b2, def1f3a); whole sign-off run of e193ed8
     - GDS, sign-off
     - -5.0 at sign-off (-4.8 route)
     - -0.03 at sign-off
     - met at sign-off (+3.2 route)
     - not read
     - 0
     - 21,556 (routed)
     - ``balsam_part_keepouts.rst``
   * - cluster-e193ed8
     - ``balsam_cluster``
     - 12-cycle header decode, 20-row staging buffers; whole sign-off run of e193ed8 on the partition's new layout
     - GDS, sign-off
     - +0.5 at sign-off (-3.5 route)
     - 0.0 at sign-off
     - +9.3 (FF) at sign-off
     - not read
     - 0
     - synthesized 102,619 cells without buffers and ties
     - ``single_block_rates.rst``
   * - part-grid-trials
     - ``balsam_part``
     - RTL of 88972ed; denser M3 pairs, two-cut M3 to M5 vias, channel edge pairs, every clock
       buffer moved under the pairs (seven layout runs, none kept)
     - detailed route or stopped earlier
     - -103 to -19.0 (route), where read
     - -1.09 (route, all clock buffers moved)
     - +2.7 to +2.9 (route), where read
     - not read
     - 0 to 7,378 (two-cut vias' markers)
     - not read
     - ``balsam_part_clock_drop.rst``
   * - part-clock-leaves
     - ``balsam_part``
     - RTL of 88972ed; clock leaf buffers centred under the M3 pairs (0fe19b2, reverted); whole
       sign-off run stopped at the landing (VDD drop 0.61%, clock slew 213.5 ps at TT on 4 pins)
     - GDS, sign-off (part)
     - -2.3 at sign-off (+1.4 route)
     - -0.01 at sign-off
     - met at sign-off (+2.8 route)
     - not read
     - 0
     - 41,577 with the SRAMs, 64% of the core (routed)
     - ``balsam_part_clock_drop.rst``
   * - part-leaf-buffers
     - ``balsam_part``
     - RTL of 88972ed; leaf buffers centred under the M3 pairs and clock nets over their length
       bound routed again (a0a970a); whole sign-off run: drop 0.61% and 0.59%, clocks pass
     - GDS, sign-off
     - -1.4 at sign-off (-3.0 route)
     - -0.002 at sign-off
     - +4.9 at sign-off (+3.0 route)
     - not read
     - 0
     - 41,282 with the SRAMs, 64% of the core (routed)
     - ``balsam_part_clock_drop.rst``
   * - cluster-leaf-buffer-views
     - ``balsam_cluster``
     - RTL of ad3f313 on the partition views of a0a970a; sign-off run at four jobs that did not
       end (DRC and mutants not judged), and power, ir and levels again
       on the restored partition GDS
     - GDS, sign-off
     - +0.6 at sign-off (+6.7 route); partitions' minimum period -3.2
     - 0.0 at sign-off
     - +8.3 (FF) at sign-off (+8.9 route)
     - not read
     - 0
     - synthesized 102,619 cells without buffers and ties
     - ``balsam_part_clock_drop.rst``
