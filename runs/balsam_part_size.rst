Partition size and placed timing
================================

The first full-size partition synthesized to 120,710 cells (25,624 registers) against the plan's
72,000, and the sign-off command fits one level of up to about 110,000 synthesized cells on this
machine. Placement WNS was -59 to -83 ps, with the worst paths inside the shift lanes' rotators
and the rate matcher's set-up and row counters. We cut cells unit by unit, keeping the function,
the lifting sizes and every pipeline depth, and placed the partition after each step.

Units were synthesized alone with the partition's settings to find where the 95,000
combinational cells went. The four lanes held 46,647 cells, the rate matcher's row queues and
fetch 16,165, ``core_solve`` 11,153 and ``rm_setup`` 3,279.

Changes kept:

- Both shifters of a lane use six levels of 3:1 selects instead of nine of 2:1, three per
  pipeline stage. The bank select is registered one-hot, and V mod Z registers its seven folded
  residues in its first cycle.
- The kit's flops have only an inverted output, so the lane's parts and accumulator, the core
  solve's rows and the skid buffers hold complements where that saves an inverter per bit.
- ``core_solve`` keeps the four row sums and reuses row 2's register as parity column 0.
- The rate matcher's 384-bit row queues are written in 16-bit chunks behind 24 wrapper clock
  gates each, instead of a hold multiplexer on every bit. The fetch keeps a copy of each row's
  last chunk for the partial first chunk of a write.
- The set-up's divider remainders are only as wide as their divisors, and several operands and
  comparisons are formed a cycle ahead.

.. list-table::
   :header-rows: 1

   * - state
     - cells
     - registers
     - placement WNS / TNS (ps)
   * - before (RTL of 11:08)
     - 120,710
     - 25,624
     - -82.9 / -13,845
   * - base-3 shifters
     - 116,502
     - 25,660
     - -145.8
   * - divider narrowed, fetch merged
     - 115,707
     - 25,598
     - -110.3
   * - V mod Z rebalanced
     - 116,063
     - 25,606
     - -30.0 / -2,054
   * - polarity changes, chunk-written queues
     - 110,687
     - 25,739
     - -65.7
   * - set-up operands ahead, 3 x divisor
     - 108,924
     - 25,936
     - +1.6 / 0
   * - core_solve keeps row 2
     - 108,377
     - 25,937
     - +9.5 / 0
   * - lane polarity
     - 106,070
     - 25,937
     - +14.1 / 0
   * - one-hot bank select, final lane polarity (kept, 253ff32)
     - 104,722
     - 25,917
     - +4.4 / 0

Synthesis moves by about 1,000 cells between runs of the same logic, because the estimate
leaves the port outputs out of reach and the tool then trades area for the paths it can reach.
Placement WNS varied from -34 to +14 ps over the last five runs. Three ideas were measured and
dropped: a one-stage rotation after a delay register (about 2,000 cells fewer, -155.8 ps),
storing the encoder's held sums inverted (+2,400 cells) and flattening the encoder's write-data
select (+4,100 cells).

A new lane was compared with the old one over all 51 lifting sizes, 79,764 cycles with no
mismatch. The unit, model and testbench runs pass with the same cycle counts as before. The
testbench now takes 43 s in all, against 21 s, because Verilator schedules the 192 new clock
gates of the row queues; the sign-off bench check notes that this slows its netlist and mutant
runs. Keeping the old row queues would cost about 6,900 cells (111,577).
