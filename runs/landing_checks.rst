Landing checks on the first full design
=======================================

``make check`` in a fresh clone with an empty build folder and an empty home, 8 threads, at the
commit that names the last workload step in the workload record. It passed 19 of 19 steps in 18
minutes 45 seconds. The lock check reads N/A in a clone that has no locked limits beside it.

Sign-off's function groups at the cluster level (the workload miss is listed in
``signoff/pending``):

::

    PASS  design       14 of 14 items passed, 7 s
    OPEN  bench        10 of 11 items passed, 34 s
            fail run/test=workload: BENCH FAIL, after: ERROR at 14314.6 ns, clk_core cycle 20048: symbols per cycle 15.114 below 16
    SIGNOFF PARTIAL balsam_cluster (not signed off)

Early sign-off on the placed partition and on the placed cluster:

::

    balsam_part
    PASS  placement    2 of 2 items passed, 17 s
    PASS  exceptions   3 of 3 items passed, 237 s
    PASS  constrained  19 of 19 items passed, 238 s
    PASS  sdc          22 of 22 items passed, 238 s

    balsam_cluster
    PASS  placement    2 of 2 items passed, 13 s
    PASS  exceptions   3 of 3 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 299 s
    PASS  sdc          23 of 23 items passed, 300 s

Step times: model tests 12 s, unit testbenches 2 minutes, sign-off bench groups 72 s, partition
flow to global route 197 s, partition early run 238 s, cluster flow to placement 132 s, cluster
early run 301 s. No whole sign-off run has been made yet, so slack with extracted parasitics,
clocks, power, IR drop, DRC and LVS are not judged anywhere.
