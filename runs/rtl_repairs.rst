RTL repairs after the freeze
============================

Verification from the interface document and the requirements found six faults in the frozen
RTL of 5f5a6ad. Each repair below has a testbench check that failed on the RTL before it and
passes after it. The RTL stays frozen otherwise, and the partition keeps its outline.

Faults and repairs
------------------

- **Bit-row starts.** The rate matcher's set-up (``rm_setup``) kept the row-start column in 7
  bits, so two positions below M that add up to 128 columns or more wrapped, and the comparison
  against M then kept the wrapped sum. Rows after the first that crossed 128 columns started 128
  columns short (base graph 1, a buffer of more than 64 columns, Qm of 4 or more). The sum now
  keeps its carry, and a carried sum is always reduced by M. No other position sum of the rate
  matcher can overflow its field.
- **Start gate.** A partition started an encode whenever its return port was held back, however
  many encoded blocks it already owed, so encodes ran into its own return turn and the rate
  matcher ran dry. A block now starts only while at most one encoded block is owed. The start
  queue holds 13 blocks, so that a held output still fills all 15 slots.
- **64QAM gearbox.** The width converter tested its fill before taking off the beat that leaves
  in the same cycle, and with 96-bit beats passed four beats in five cycles. It now tests the
  fill that stays.
- **Single-block packets.** A packet's first block cannot leave its staging buffer before the
  header decode ends, and the 17-row buffer then let the rest of the block in at half a row a
  cycle. The buffers now hold 26 rows, the least that lets the block in at a row a cycle.
- **Read data through a core reset.** The control slave and the cluster registers cleared their
  read data on the core reset, while an acknowledge already in the control master's
  synchronizer still completed the read, which then returned 0 without DROPPED. The read data
  registers have no reset now.
- **Acknowledge through a gate.** The cluster registers drove their acknowledge as
  ``ack & ~hold`` into the control master's synchronizer. The acknowledge now comes straight
  from its flop, and the crossing waivers say so.

Checks before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - before
     - after
   * - bit-row starts
     - run ``row_starts`` (11 blocks, Z = 32, 64, 352, Qm 4, 6, 8, rv 0 to 3); rate matcher
       unit runs ``row_carry`` and ``row_carry_busy``
     - m0 and m1 differ from beat 0; 0 of 48 unit cases pass
     - pass; 48 of 48
   * - start gate
     - run ``rates``, phases E = 13,824 and 16,384, and m0 ready in 97% of cycles at E = 11,264:
       cycles with ``tready`` high and no beat
     - 214 of 2,158 (14.41 symbols per cycle); 127 of 2,431; 234 of 2,346
     - none in any phase
   * - 64QAM gearbox
     - run ``rates``, phase Qm = 6, E = 8,448
     - 816 of 3,984 cycles without a beat (12.72)
     - none (16.000)
   * - single-block packets
     - run ``single_blocks``: input pace and output rates from each output's third codeword
     - a packet every 63.95 and 57.95 cycles; outputs 11.45 and 12.52
     - a packet every 47.00 and 41.00 cycles; outputs 15.12 (input feeds 14.98) and 16.000
   * - read data through a core reset
     - run ``reset_read``: ``rst_core_n`` falls 0 to 71 ns after a read request, 72 reads
     - 19 reads return 0 without DROPPED (falls 18 to 36 ns)
     - none
   * - acknowledge through a gate
     - control unit bench ``tb_top_control``: an acknowledge at the master's synchronizer may
       fall only after its request or at the core reset
     - 76 acknowledges fall with the request high
     - pass

The gearbox repair alone gave 15.26 symbols per cycle in the 64QAM phase and the start gate alone
12.80, so that phase needs both. A run for each rate phase would have taken the bench past the
12 runs that the sign-off command allows, so the three share the run ``rates``. The runs together now
take about 68 s against the 40 s that the sign-off command advises, which lengthens gate-level
simulation and mutants.

The second fault cannot be shown at the cluster's ports in a zero-delay simulation: its glitch
lasts for the skew between two flops. The unit bench's handshake check stands in for it.

Layouts
-------

The partition was run again from synthesis on the repaired RTL with the landed flow
(part-repairs). Its global route read -1,105.7 ps, against -245.4 ps for the landed RTL, with the
overflow at both south pairs' inner corners, and detailed routing stayed between 40 and 350
violations through every restart, all within x 35 to 61 um and y 86 to 105 um, the band just
above the south-west pair's inner corner at (49.50, 87.24):

::

    violation type: Short        209
    violation type: Metal Spacing 140
    Layer M2 208, M3 97, M4 263, M5 41, V2 4, V3 50, V4 23

The wires that turn round the corner had been given the corner's full capacity at global route,
and the detailed router could not turn them all there. A step before global route now halves
the capacity of M2 to M5 within 15 um of each south pair's inner corner, which it finds from the
south-row SRAMs (``flow/balsam_part/pre_grt.tcl``). From the same clock tree, global route then
reads far worse (-1,596.9 ps, since the wires detour round the cut regions) and detailed routing
ends with no violation at -47.4 ps, hold +3.0 ps (part-corner-capacity). A placement density of
0.62 instead of 0.66 left 67 violations at the same place and was stopped (part-density62).

.. image:: images/balsam_part_repairs_congestion.png
   :width: 45%
.. image:: images/balsam_part_repairs_routed.png
   :width: 45%

The cluster synthesizes to 110,148 cells with 51,850 registers (97,245 and 42,562 before), and its
outline script widens the spine to 112.1 um, so the die is 628.3 x 527.6 um. On the landed
partition's views it routed at +6.9 ps (cluster-staging26), and with 29-row buffers at +0.7 ps
(cluster-staging29). The clean checkout at 88972ed built both levels with the same figures for
the partition and +2.2 ps, hold +5.1 ps for the cluster, 0 router violations at both levels
(``runs/landing_checks.rst``).

.. image:: images/balsam_cluster_repairs_routed.png
   :width: 60%

Sign-off of the partition
-------------------------

The whole sign-off run of the partition built by the clean checkout at 88972ed took 55 min at
eight jobs and ended SIGNOFF FAIL: 25 groups passed (DRC, LVS, electrical, gate-level
simulation, mutants, equivalence, crossings, coverage, power at 171.7 mW among them), slack is
open, and ir, clocks and record failed. Record failed only because the pending row for the
earlier record was stale, and that row is removed.

::

    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.053492 ns, u_bank0.u_sram0.u_ram/rd_out[116] to
                 u_rate_matcher.u_fetch.b_words[116]$_DFF_P_/D; 16 of 55459 endpoints miss, by 0.2469 ns in all
            fail hold/shift/TT: -0.003564 ns, ctl_req to u_ctl_slave.u_req_sync.meta$_SDFF_PP0_/D; 1 of 55456 endpoints miss
            fail hold/shift/FF: -0.008529 ns, ctl_req to u_ctl_slave.u_req_sync.meta$_SDFF_PP0_/D; 1 of 55456 endpoints miss
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.0989 % (at most 1), 7.69 mV at clkbuf_leaf_22_clk_core (51.084, 81.27)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 99.494 ps (at most 60), u_rate_matcher.u_packer.step_last$_DFFE_PP_/CLK; 23 of 26109 pins over
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - landed RTL, layout of 6a35e55
     - repaired RTL, layout of 88972ed
   * - setup at SS, func
     - -7.4 ps, 2 endpoints (SRAM reads), and ``scan_out[3]``
     - -53.5 ps, 16 endpoints (SRAM reads)
   * - hold, shift
     - met, +1.0 ps
     - -8.5 ps at FF, ``ctl_req``
   * - pins over the slew limit
     - 3
     - none
   * - register clock slew at TT
     - met
     - 23 pins over 60 ps, worst 99.5 ps
   * - static drop, VDD and VSS
     - 0.81%, 0.84%
     - 1.10%, passes
   * - power
     - 171.0 mW
     - 171.7 mW

The three new misses share a cause in placement. The setup misses run from the read pins of
the west pair in the north row (``u_bank0.u_sram0``, ``u_bank1.u_sram0``) to the rate matcher's
fetch registers. The clock slew misses are all rate
matcher registers at x 217.8 um, in the pin channel of the south-east pair, which the channel's
soft blockage keeps free only in global placement. The drop peaks in the cells packed beside the
south-west pair's inner corner. The hold miss is on a synchronizer's first stage, which the routed
ECO reads better than sign-off does because its session mixes the corners.

Sign-off of the cluster
-----------------------

The whole run of the cluster on the same checkout, with the partition's views of that layout,
took 2 h 14 min at eight jobs and ended SIGNOFF FAIL: 23 groups passed, size and slack failed, and
electrical, ir and levels are open. DRC passes on the whole cluster GDS (668 of its 3,339
windows, nothing beyond the rules that stock blocks break), so its pending row is removed. Every setup and hold check of the top
is met (+6.8 ps at SS, hold +2.2 ps at FF), and LVS, gate-level simulation, mutants, equivalence,
crossings, clocks, coverage (99.41% of lines, 99.10% of branches) and power (720.3 mW) pass. The
slack group failed only because the cluster had no slack row then; the row now stands.

::

    FAIL  size         1 of 2 items passed
            fail cells: 1.0883e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
    FAIL  slack        35 of 36 items passed
            fail min_period/func/SS: -0.038879 ns (at least 0), u_part0/clk_core; 4 of 4 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst rebuffer4905/A 0.5147 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 8.8547 % (at most 2), 62 mV at u_part1 (132.012, 396.63)
            fail drop/VSS: 9.3743 % (at most 2), 65.6 mV at u_part0 (129.383, 130.95)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row balsam_cluster:drc: remove the row

The size miss comes from the staging buffers (below). The minimum period is the partition's own
setup miss as its views give it. The slew misses are the control inputs' port nets, as before
(``runs/balsam_cluster_eco.rst``). The IR figure loads each partition on its centre line, which
stays a fault of the check, and ``make ir-top`` reads 1.74% (VDD) and 1.83% (VSS) against 2.0% on
this layout, which with the partition's 1.10% and 0.94% gives 2.84% and 2.77% against 3%.

What was not repaired
---------------------

- After an idle input, the first encode of a partition can start late in the other partition's
  turn and run into its own, since one owed block has not begun to return. In
  ``single_blocks`` the second codeword of each output lost 6 cycles (15.87 symbols per cycle
  over a window from the second codeword). The rates are therefore stated from the third
  codeword after an idle input.
- 64QAM at E = 6,144 gives 12.68 symbols per cycle on both outputs, below the 1,408 symbols per
  block that the rate statement names.
- Transport blocks of three code blocks still measure 15.97 over their window
  (``runs/workload_rate.rst``).
- Mutants that survived in the whole runs of 88972ed, while both mutant groups pass: in the
  partition ``sched_seq.v:337`` (``write_onehot[4]`` stuck at 1); in the cluster
  ``tb_params.v:399`` (``size_a > 3824`` stuck at 1), and in control logic ``sync_fifo.v:42`` in
  the scrambler's init FIFO, ``clock_gate.v:12`` (a rate matcher chunk gate's reset term),
  ``sched_seq.v:442`` (``resv_core`` after reset) and ``rm_setup.v:319`` (``state == S_M``
  inverted). They need better tests.
- The 26-row staging buffers take the cluster to 108,830 synthesized cells, above the 105,000
  that the sign-off size check allows (97,245 before). The pace of single-block packets is about
  d + 34 - 2 (B - 17) cycles for a decode of d cycles and B rows below 26, so a decode about 6
  cycles shorter (17 cycles, 23 with I_LBRM) would keep both figures with 23 rows, about 5,000
  cells fewer. The decode's three divisions run one after another.
