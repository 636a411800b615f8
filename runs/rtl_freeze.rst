RTL freeze
==========

The RTL is frozen at commit 5f5a6ad. Every later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit message and in the run record that it
changes.

The last changes before the freeze came from the first full pass of both levels. The partition
did not route with the lanes' base-3 rotators, so 5f5a6ad went back to base-2 shifters and
registers ``Z - s`` a stage earlier (run record of the partition detailed route).

Partition outline
-----------------

The outline comes from the synthesized netlist of 5f5a6ad at 58% utilization, as the plan's
floorplan section derives it:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cells
     - 113,192 cells, 17,707 um2, with 19,663 um2 of SRAM
   * - core
     - 253.80 x 255.42 um, 64,826 um2, (1.08, 1.08) to (254.88, 256.50) um
   * - die
     - 255.96 x 257.58 um
   * - utilization
     - 57.6% synthesized, 64% routed (cells after the clock tree, repair and fill)

The cluster's outline follows from it and from the synthesized top (611.50 x 527.58 um die).

State at the freeze
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench, 7 runs
     - all pass; 16.000 symbols per cycle, 108 encode cycles
   * - coverage, partition
     - lines 99.55% (1,315 of 1,321), branches 99.14% (690 of 696), no exclusion
   * - coverage, cluster
     - lines 99.09% (2,187 of 2,207), branches 98.94% (1,213 of 1,226), no exclusion
   * - mutants, partition
     - pass; survivors 9, 14 and 24 as answered in the mutant record
   * - mutants, cluster
     - pass; 29 of 30 caught over all modules, 17 of 20 in control logic
   * - equivalence, partition
     - the synthesized and the routed netlist proved equal to the RTL by the sign-off run
   * - equivalence, cluster
     - the routed netlist proved equal to the RTL in the landing checks (35 s)

No coverage point is excluded. The points left uncovered at the partition are in ``rm_setup``,
for a limited circular buffer whose end N_cb falls inside the filler bits (lines 147, 319 and
320), a start that wraps at N_cb (332) and the state register's default branch (262), and in the
reset synchronizer's test-mode bypass, which only scan mode uses. The cluster adds the default
branches of the state registers of ``ctl_master``, ``dispatcher`` and ``tb_params``, a core reset
that arrives while the control master waits for a partition (``ctl_master.v`` line 133), and two
branches of the dispatcher's row loop in the middle of a packet (lines 317 and 320). Line 320
starts the padding of a short packet whose last beat comes while a block's rows are being sent.
The errors run's three short packets (1, 2 and 10 data beats) do not reach it, so that case is a
test gap, listed for the next testbench change. The sign-off command
leaves out points in constant functions and in code that constants switch off (2 at the
partition, 11 at the cluster).
