Landing checks
==============

``make check`` now runs in two lanes: the function checks (sources, unit testbenches, and the
testbench with coverage and mutants at both levels side by side) beside the flows, and the
partition's own checks (scan shift, early sign-off run, equivalence, four-state) beside the
cluster's flow. A step that leaves no verdict counts as failed. The trial at aedd4a1, in a fresh
clone with an empty home and 8 threads, passed 32 of 32 steps in 52 minutes 25 seconds while
sign-off runs of single groups and three other jobs shared the machine. Its partition flow took
30 minutes there (the routed ECO included) and reproduced the route slack of -22.8 ps; its
testbench runs took 21 and 22 minutes side by side, against 8 and 9 alone. The 30 minutes aimed
at was therefore not shown on a quiet machine.

``make check`` in a fresh clone with an empty build folder and an empty home, 8 threads. The
last trial, on the reworked flow with an earlier version of the partition's shift-mode SDC,
passed 30 of 30 steps in 56 minutes 7 seconds while
sign-off runs of single groups shared the machine; its route slack was -101.8 ps at the partition
and +16.5 ps at the cluster, the same as the reworked layouts built on four threads. The final
commit changed only that SDC, and the partition's early sign-off run was then repeated alone and
passed. A trial at e826f33 passed 30 of 30 in 47 minutes 56 seconds beside a
whole sign-off run. The table below is from the first trial of these steps, which passed 28 of
28 in 51 minutes 11 seconds while a sign-off run shared the machine. All are above the
30 minutes aimed at and within the 180 allowed. Both levels now go through detailed route to GDS, and coverage runs
with the testbench and mutants. The lock check reads N/A in a clone that has no locked limits
beside it.

.. list-table::
   :header-rows: 1

   * - steps
     - time
   * - model tests, table generator, design descriptions, lint, vectors
     - 37 s
   * - unit testbenches
     - 2 min 49 s
   * - testbench, coverage and mutants, partition
     - 8 min 17 s
   * - testbench, coverage and mutants, cluster
     - 9 min 13 s
   * - partition flow to GDS, router DRC and route slack checks, placed DEF, scan shift
     - 11 min 58 s
   * - partition early sign-off run, equivalence proof of its routed netlist
     - 5 min 30 s
   * - cluster flow to GDS, router DRC and route slack checks, placed DEF, scan shift, floorplan check
     - 7 min 7 s
   * - cluster early sign-off run, equivalence proof of its routed netlist, four-state check
     - 5 min 38 s

Sign-off's function groups:

::

    balsam_part
    PASS  design       14 of 14 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  bench        10 of 10 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 495 s

    balsam_cluster
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        11 of 11 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 551 s

Early sign-off on the placed partition and on the placed cluster:

::

    balsam_part
    PASS  placement    2 of 2 items passed, 24 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  constrained  19 of 19 items passed, 286 s
    PASS  sdc          22 of 22 items passed, 286 s

    balsam_cluster
    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 297 s
    PASS  constrained  19 of 19 items passed, 298 s
    PASS  sdc          23 of 23 items passed, 299 s

Both detailed routes left empty DRC reports, the route slack of each level is listed in
``signoff/pending``, and the equivalence check proved both routed netlists equal to their RTL in
42 and 35 s:

::

    0 router DRC violations in build/balsam_part/orfs/reports/asap7/balsam_part/base/5_route_drc.rpt
    balsam_part setup WNS after route: -82.5 ps
    0 router DRC violations in build/balsam_cluster/orfs/reports/asap7/balsam_cluster/base/5_route_drc.rpt
    balsam_cluster setup WNS after route: -93.4 ps

The route slack check was seen to fail on a log with negative slack and no row in
``signoff/pending``, on a log without a timing line and on a missing log. The figures in the
fresh clone equal those of the working build (-82.5 and -93.4 ps), so the flow repeats exactly at
eight threads.

Trial at 7a4dca3
----------------

A fresh clone at 7a4dca3, with an empty HOME and 8 threads, passed all 33 steps in 48 min 13 s
while sign-off runs shared the machine. The longest steps were the partition's flow (1,392 s),
the two levels' testbench, coverage and mutant groups side by side with it (1,146 and 1,154 s),
and the partition's early sign-off run (1,119 s). The partition routed at -22.8 ps and the
cluster's flow took 506 s. The new bus budget check took under a second.

Route slack held to its figure
------------------------------

The route check read only the setup WNS of the route log's timing line and only looked for a
``<level>:slack`` row, so a setup regression of any size at the partition, and a hold miss at
either level, would have landed. It now reads both the setup and the hold WNS of the line and
fails when either is negative and has no figure in the level's route row (``part-route``,
``cluster-route``), or is worse than that figure. The row keeps the route's own figures, which
differ from sign-off's. Fed hand-written logs with the partition's row at setup -49.1 ps and hold
+4.5 ps, and no cluster row:

.. list-table::
   :header-rows: 1

   * - level
     - log (setup, hold)
     - result
   * - ``balsam_part``
     - -49.1, +4.5
     - pass
   * - ``balsam_part``
     - -300.0, -80.0
     - fail, both worse than the row
   * - ``balsam_part``
     - -40.0, -0.5
     - fail, hold worse than the row
   * - ``balsam_cluster``
     - +5.0, -80.0
     - fail, negative hold with no row
   * - ``balsam_cluster``
     - -1.0, +3.0
     - fail, negative setup with no row
   * - ``balsam_cluster``
     - +5.0, +3.0
     - pass

A log without the timing line and a missing log fail as before.

Trial at 88972ed
----------------

A fresh clone at 88972ed (the RTL repairs of ``runs/rtl_repairs.rst`` and the partition's inner
corner capacity), with an empty HOME and 8 threads, passed all 33 steps in 27 min 44 s. The
longest steps were the testbench, coverage and mutant groups of the two levels (755 and 896 s,
beside the flows), the partition's flow (784 s) and its early sign-off run (540 s). The
partition routed at -47.4 ps with hold +3.0 ps, the same figures as the trial from the earlier
tree (part-corner-capacity), and the cluster at +2.2 ps with hold +5.1 ps:

::

    balsam_part after route: setup WNS -47.4 ps, hold WNS 3.0 ps
    setup slack -47.4 ps is within the -49.1 ps of signoff/pending
    balsam_cluster after route: setup WNS 2.2 ps, hold WNS 5.1 ps
    33 passed, 0 failed

Trial at b04e702
----------------

A fresh clone at b04e702 (the partition's leaf buffers under the M3 pairs and the route stage's
step for clock nets over their length bound), with an empty HOME and 8 threads, passed all 33
steps in 68 min 14 s, beside the partition's whole sign-off run and the cluster's flow. The
testbench, coverage and mutant groups took 1,613 and 1,729 s, and the partition's flow 2,184 s.
The partition routed at -3.0 ps with hold +3.0 ps, the figures of the run it was built to
repeat, and the cluster at +6.7 ps with hold +8.9 ps on the partition's views:

::

    balsam_part after route: setup WNS -3.0 ps, hold WNS 3.0 ps
    setup slack -3.0 ps is within the -3.0 ps of signoff/pending
    balsam_cluster after route: setup WNS 6.7 ps, hold WNS 8.9 ps
    33 passed, 0 failed
