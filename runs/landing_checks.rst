Landing checks
==============

``make check`` in a fresh clone with an empty build folder and an empty home, 8 threads, at
commit 68323bc. It passed 25 of 25 steps in 38 minutes 35 seconds, above the 30 minutes aimed
at. The lock check reads N/A in a clone that has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - steps
     - time
   * - model tests, table generator, design descriptions, lint, vectors
     - 32 s
   * - unit testbenches
     - 2 min 54 s
   * - testbench with mutants, partition
     - 7 min 39 s
   * - testbench with mutants, cluster
     - 9 min 2 s
   * - partition flow to global route, placed DEF, scan shift
     - 3 min 1 s
   * - partition early sign-off run, equivalence proof of its global-routed netlist
     - 5 min 16 s
   * - cluster flow to detailed route, router DRC check, placed DEF, scan shift, floorplan check
     - 4 min 55 s
   * - cluster early sign-off run, equivalence proof of its routed netlist, four-state check
     - 5 min 14 s

Sign-off's function groups at the cluster level:

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        11 of 11 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 540 s
    SIGNOFF PARTIAL balsam_cluster (not signed off)

Early sign-off on the placed partition and on the placed cluster:

::

    balsam_part
    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 285 s
    PASS  constrained  19 of 19 items passed, 285 s
    PASS  sdc          22 of 22 items passed, 285 s

    balsam_cluster
    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  constrained  19 of 19 items passed, 269 s
    PASS  sdc          23 of 23 items passed, 270 s

The cluster's detailed route left an empty DRC report, and the equivalence check proved both
levels' last netlists (the partition's global-routed one and the cluster's routed one) equal to
their RTL in 30 and 38 s:

::

    0 router DRC violations in build/balsam_cluster/orfs/reports/asap7/balsam_cluster/base/5_route_drc.rpt

Timing in the same build at the slow corner, as the flow reports it: the partition +9.1 ps after
placement, -61.6 ps after its clock tree and -296.0 ps at global route; the cluster +15.4, +3.0
and +6.9 ps. The partition stops at global route because its detailed route does not converge at
this RTL (``part-route`` in ``signoff/pending``). No whole sign-off run has been made yet, so slack
with extracted parasitics, power, IR drop, DRC and LVS are not judged anywhere.
