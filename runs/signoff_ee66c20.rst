Sign-off from a clean checkout at ee66c20 (stopped)
===================================================

``make signoff`` ran in a fresh clone of ee66c20 with an empty HOME and ``NUM_CORES=8``, as the
first step of release 1.0. Both flows rebuilt their layouts, and these were exactly the landed
ones. The sign-off command's whole runs were then stopped by the kernel's memory limit, the
partition's after 58 minutes and the cluster's a few minutes into its run, because trial flows
and sign-off groups of other layouts ran beside them. The project's own checks and the hand-off
views ran to the end. No release was tagged.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - route WNS, TNS (router's extraction)
     - hold
     - router DRC
   * - ``balsam_part``
     - -22.8 ps, -0.42 ns
     - +1.0 ps
     - 0
   * - ``balsam_cluster``
     - +14.7 ps, 0.0 ns
     - -4.7 ps
     - 0

Partition, groups judged before the stop
----------------------------------------

::

    PASS  size, placement, structure, design, grid, crossings, lvs (1449 s), coverage, bench,
          rtl, macros, parasitics, corners, equiv (3488 s)
    OPEN  electrical   11 of 13 items passed, 3307 s
            fail slew/func/SS: 1 pins over; worst rebuffer40871/A 0.3211 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 3328 s
            fail setup/func/SS: -0.019895 ns, u_bank1.u_sram0.u_ram/rd_out[64] to
                 u_rate_matcher.u_fetch.b_words[64]$_DFF_P_/D; 2 of 55036 endpoints miss
            fail hold/shift/FF: -0.003103 ns, ctl_wdata[16] to
                 u_ctl_slave.access_wdata[16]$_DFFE_PP_/D; 11 of 55034 endpoints miss

DRC, power, IR drop, gate-level simulation, mutants, goals and the record were not judged. The
bench took 78 s in all, which the command notes as over its 40 s advice. The cluster's run
passed size, placement, structure, design and crossings before it was stopped.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan listing
     - pass: 16 partition chains of 1,619 to 1,620 flops; 8 cluster chains
   * - scan shift simulation
     - pass: partition 16 chains, 25,913 flops, 3,404 cycles; cluster 8 chains, 42,544 flops,
       12,294 cycles
   * - four-state check
     - pass at both levels, RTL and netlist: no output or SRAM unknown after reset
   * - bus latency
     - pass: two register hops on every loaded bit of the eight buses
   * - SLVT share
     - 1.48%
   * - flat timing
     - fail at SS and FF in func and shift: the inside of a partition over its derived budget
       (for example dsp_data 0.6 ps and fti_data 6.5 ps at SS in func), as ``signoff/pending``
       lists under flat-timing
   * - IR share
     - fail: no IR result, since the whole runs were stopped

Hand-off views
--------------

``make handoff`` in the same checkout, on its own layouts, took 15 min 8 s and wrote every view
of both levels (GDS, LEF, Liberty per mode at SS and FF, netlists with and without supplies,
SPEF per corner, SDC per mode). Every check in the manifest passed: LEF against GDS, the models,
the SDC on its netlist, the SPEF on every net, and the cluster's link with the partition's
views in each mode.

What follows
------------

A whole run of the partition takes about two hours and one of the cluster about as long, with
power and IR drop the longest groups at the cluster (47 and 15 minutes in a run of those two
groups alone). Both need the machine's memory to themselves: the partition's run held 10.5 GB
in its main process and up to six timing sessions of 2 to 4 GB. Release 1.0 therefore needs a
session of its own, with no other run beside ``make signoff``.
