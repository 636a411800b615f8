Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. Each finding below came with a concrete failing case, was checked
against the base-graph tables and the SRAM views, and changed the plan. A second reading of the
plan added the cases R10 to R12. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One 128-bit dispatch bus at a time cannot feed both outputs. Base graph 1, Z = 384,
       256QAM and E = 11,264 on both outputs needs a block every 44 cycles (192 input bits a
       cycle), while one bus delivers a block every 67 cycles, about 10.5 symbols per cycle on
       each output.
     - high
     - Each dispatch port has a staging buffer of at least half a maximum block, so two ports
       drain at once and the input runs at 256 bits a cycle.
     - testbench run ``workload`` (``symbols_per_cycle`` on both outputs)
   * - R2
     - Dispatching round-robin over all four partitions can make both outputs wait on one
       partition's return bus, which carries exactly one output's rate, so the loss is never
       recovered (9.5 to 14.2 symbols per cycle).
     - high
     - Output 0 is served by the west pair and output 1 by the east pair, so a return bus
       serves one output, in order.
     - ``workload`` with transport blocks alternating between the outputs
   * - R3
     - A partial last beat costs an output cycle at each block boundary when E is not a
       multiple of 128. E = 11,272 returns 89 beats for 88.06 cycles of output, at most 15.83
       symbols per cycle.
     - high
     - The collector gives the gearbox the partial last beat and the next block's first beat in
       one cycle (256-bit gearbox input).
     - ``workload`` (E = 11,280 and 11,288 in one transport block)
   * - R4
     - With column c in bank c mod 4 and four lanes on one row, base graph 1 row 3 has 6 of its
       17 entries in bank 0, so a schedule needs 117 steps (74 for base graph 2) and leaves about
       5 of the 128 cycles.
     - high
     - A balanced column-to-bank map per base graph, and one row per lane with its own
       accumulator, so a step takes any four entries in four banks (bank-load bound about 68).
     - step counts from the schedule generator; ``encode_cycles`` at most 128 in ``workload``
   * - R5
     - The schedule does not fit the four 256 x 64 SRAMs when every lane has a 17-bit slot per
       step for eight sets: 1,032 to 1,528 slots per SRAM against 768.
     - high
     - Only the 3,320 real entries are stored, a 5-bit column and a 9-bit shift, four to a
       word; row ends and idle steps take no slot; the sequencer prefetches.
     - the generator's capacity check, seen to fail on an over-full input; run ``table`` (full
       load and a block of every base graph and set)
   * - R6
     - A single 9-level shifter over 384 bits does not rotate within Z when Z does not divide
       384: with Z = 352 and a shift of 1, padding bit 352 lands in output bit 351. 36 of the 51
       lifting sizes fail.
     - high
     - Two shifters and a merge in each lane.
     - every one of the 51 lifting sizes in the model tests and the encoder, packer and rate
       matcher unit tests; in the cluster testbench (``table``, ``limits_blocks``) every size that
       a valid header can give, 7 to 384 for base graph 2 and 15 to 384 for base graph 1, since
       A of at least 24 rules out the smaller ones
   * - R7
     - Table SRAMs in the central band cover 8 of the 12 pin channels, and the 60 um band is the
       partition's only horizontal routing: about 2,900 tracks against about 2,700 wires of bank
       fan-in and about 1,000 per rotator.
     - high
     - Table SRAMs moved to the east part; channels sized for their 534 nets; SRAMs holding the
       same third of a column aligned north and south; the south row flipped so its pins face
       the band. The floorplan is confirmed by a global route of the full partition before the
       outline is frozen.
     - partition placement and global route with overflow and congestion map in runs/
   * - R8
     - Synchronous reset behind a synchronizer that asserts asynchronously: a registered
       ``s_axis_tready`` stays high on the edge that resets ``in_port``, so a beat is taken and
       lost; flops behind a closed clock gate never see the reset; ``ret_valid`` can be unknown
       after reset.
     - medium
     - Port ready and valid are forced low by the synchronized reset one cycle ahead of the
       logic reset; the clock-gate wrapper forces its enable during reset.
     - testbench runs ``reset_core`` and ``reset_ctl``; four-state runs of the unit testbenches
       (encoder, partition smoke test, output path, input side) show no unknown control output
       after reset
   * - R9
     - A header whose G gives E = 0 for a block, or a packet that ends early, would leak a slot
       credit and an order entry, and the dispatcher deadlocks after 60 of them.
     - medium
     - Such headers are rejected and their packets dropped; a short packet is completed with
       zeros and flagged.
     - testbench run ``errors``
   * - R10
     - The reset pin reaches ready, valid and the clock-gate enables through asynchronously
       clearing synchronizer stages, so they fall at any time in the cycle. A neighbour with
       320 ps or 285 ps of path past the pin can sample the old value or go metastable, and a
       forced clock-gate enable can cut a clock pulse short.
     - high
     - The reset synchronizer samples the pin and asserts at a clock edge as well as releasing
       there. Ready and valid are forced low from its second stage and the logic is reset from
       its third, and these paths are timed as ordinary clk_core paths.
     - ``reset_core`` and ``reset_ctl`` (ready, valid and ``ctl_ack`` low from the fourth edge
       after the pin falls to the fourth edge after it rises, and an access in the first cycle
       after release); the constraints time the synchronizer outputs as clk_core paths
   * - R11
     - No clock insertion budget: port flops of the symbol outputs sit at the far end of the
       cluster from the clock pin, so insertion delay, clock-to-output and driver must fit in
       409 ps (symbol ports) and 374 ps (``s_axis_tready``).
     - medium
     - Not built yet: the clock-tree plan sets insertion limits for the trunk and for the
       partition trees before the outline is frozen, and clocks the output port flops from an
       early tap.
     - clock-tree stage of the flow (open)
   * - R12
     - After a core reset in mid-packet the source, which was not reset, continues the packet
       and its payload is parsed as a header. A payload that happens to be in range becomes a
       false transport block.
     - medium
     - Header beats are marked with ``s_axis_tuser``; after reset, and wherever a header is
       expected, beats without the mark are discarded and counted.
     - ``reset_core`` (interrupted packet continued by the source) and ``errors`` (stray beats)

Notes from the same review that went into the plan rather than the table: no scan chain mixes
``clk_ctl`` and ``clk_core`` flops; ``rst_ctl_n`` has its own synchronizer; the header cost of
``tb_params`` and the rates at small lifting sizes are stated in the interface document; and the
far dispatch hop is taken as 170 um rather than 140 um in the partition port budgets.

Changes after the review
------------------------

These changes to the plan came from measurements during the implementation. C1 to C7 then had a
review of their own, by a reviewer outside the work who read only the requirements, the plan and
the interface document. Its findings follow the table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the packer last in the bank arbitration, its column writes lost their bank about two
       times in three while a block was encoded, the dispatch ports stalled 14% of the time and
       the input fell behind the outputs (10.7 symbols per cycle).
     - high
     - The packer books its bank a cycle ahead and pauses the lanes for a cycle, at most once
       every six cycles and never on the first step; encode time rises to at most 108 cycles
       for base graph 1.
     - encoder unit test with packer traffic; ``workload`` (still below 16, listed open)
   * - C2
     - Pausing one lane made the sequencer hand out rows in the order lanes finished them, while
       each lane's table entries are fixed offline: 515 wrong parity columns in the unit test.
     - high
     - Each lane takes its rows from a fixed row mask in its own table.
     - encoder unit test, 409 blocks with and without packer traffic
   * - C3
     - The partition's clock-to-``ctl_rdata`` arc includes its own clock tree (about 630 ps), so
       the crossing into ``clk_ctl`` could not meet its 714 ps bound at the top.
     - medium
     - The top registers each partition's acknowledge and read data in ``clk_core`` before the
       crossing; the partition gives those outputs the bus budget.
     - ``reset_ctl``, ``table`` and ``errors`` runs; the early sign-off runs
   * - C4
     - The test-mode bypass of the port hold made a combinational path from each reset pin to
       every port ready and valid, and one hold flop drove ports at both ends of the spine.
     - medium
     - The port hold always comes from its flop, with one copy for each end of the spine.
     - ``reset_core``; placement timing of the cluster
   * - C5
     - The workload stayed at 15.1 symbols per cycle. A partition receives three blocks in a
       burst, and starting an encode whenever no encoded block waited ran them back to back
       through the partition's own turn on the return bus, so one block took 242 cycles to
       return its 88 beats.
     - high
     - A block starts only while at most one encoded block is owed to the return port, and a
       start queue of 13 blocks lets the packer fill the free slots meanwhile. The header decode
       takes 12 cycles (14 with I_LBRM).
     - ``workload`` (16.000, passes); ``rates_long``, ``rates_paused`` and ``rates_qam64``
   * - C6
     - With the thirds of a column side by side in two rows of three pairs, each lane's shifters
       crossed every cut between thirds with about 770 wires, and global route overflowed by
       167,308 tracks in the band (the plan's own risk, review finding 7).
     - high
     - Eight SRAMs and the table stack in the north row, two pairs in the south row, the lanes in
       an open area between them, pins spread along the east edge.
     - global route of the partition (1,802 tracks on one netlist). At 253ff32 the base-3
       rotators of the size cuts took it to 13,366 tracks and the detailed route failed. With
       base-2 rotators again (5f5a6ad) it is 2,632 tracks, and the detailed route ends with no
       violation (run record of the partition detailed route)
   * - C7
     - The first clock budget (trunk 120 ps, partition tree 180 ps, port taps 250 ps) cannot be
       built: the trunk reaches the north partitions in 260 ps at SS and a partition's own tree
       takes 374 ps. Early taps for the port registers would fail the sign-off command's check
       of port registers against the mean arrival.
     - medium
     - A trunk of its own for the partition clock pins, the top's register tree delayed at its
       root until the top's partition-facing registers match the partitions' registers as their
       views give them, port registers on the register tree.
     - the clock report of the cluster's tree stage; flat timing across both levels

The review of C1 to C7 found no fault in C2, C4 and the start rule first given for C5, and these:

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C-F1
     - The far dispatch hop runs from ``fto`` pins at y 173 to 254 um of ``u_part0`` to ``dsp``
       pins at y 90 to 115 um of ``u_part1``, 175 to 185 um rather than the 121 um of the bus
       plan, and the two partition trees add at least 37 ps of on-chip variation. The top then
       needs about 222 ps against its 206 ps share.
     - medium
     - The budgets are split again from the routed layouts, by port group and by range of pins
       along the edge, each with the outside's need of the worst copy and the inside's room of
       the partition alone (``doc/bus_plan.rst``). Far-hop outputs now get up to 482 ps. On the
       layouts of b34eb5c every outside need is within its new budget in func at SS and FF.
     - ``scripts/bus_plan.py --check`` (a landing check) on the constraints; flat timing across
       both levels against the new budgets (``doc/bus_plan.rst``, ``runs/bus_plan.rst``); the
       partition's layout built with them (open)
   * - C-F2
     - The top's acknowledge and read-data registers of C3 are now clocked 634 ps late, which
       would break the 714 ps bound of the crossing into ``clk_ctl``.
     - medium
     - No fault in the constraints: the bound is a ``set_max_delay -ignore_clock_latency`` on the
       data path, so clock insertion does not count against it.
     - the cluster's constraints; sign-off ``constrained`` and ``crossings``
   * - C-F3
     - The cluster floorplan's derived sizes (about 500 x 470 um, a 30 to 40 um spine) were not
       redone for the measured partition and top. 42,500 top registers do not fit a 40 um spine.
     - medium
     - The outline script sizes the spine and die from the synthesized top and the partition
       LEF (spine about 102 um, die about 618 x 528 um); the plan's floorplan section gives the
       measured sizes.
     - the cluster's floorplan check
   * - C-F4
     - A packet of one code block with I_LBRM = 1 costs a header (1 beat), a 29-cycle decode and
       33 beats, 47 cycles, against 44 cycles per packet for both outputs, so each output gets
       about 15 symbols per cycle.
     - medium
     - The rate statement of the interface now names six code blocks per transport block and
       gives the single-block figures. The header decode takes 14 cycles with I_LBRM (12
       without), its divisions giving four quotient bits a cycle, and each dispatch port's
       staging buffer holds 20 rows, so a packet of this case takes 43 cycles (41 without
       I_LBRM).
     - interface, "Rates"; testbench run ``single_blocks`` (input pace and output rates)
   * - C-F5
     - No level holds a minimum-delay budget for the hops across the partition boundary, where
       the whole clock insertion is uncommon at FF.
     - low
     - Every bus port now has a minimum budget, derived with the maximum ones and never above
       zero. The north pair's ``fto_*`` outputs, whose outside adds less than zero to the hold
       path, get -19 to -40 ps, and ``ret_data`` -5 ps, in func and shift.
     - ``scripts/bus_plan.py --check``; flat timing in func and shift at SS and FF against the
       minimum budgets (``doc/bus_plan.rst``)
   * - C-F6
     - The 5.4 um feedthrough strip holds 112 M5 tracks for 131 feedthrough nets, the north row
       had 0.78 um free above it, the band pins end at 163.2 um rather than 167.7 um, and C1 named
       112 encode cycles where the rule gives 108.
     - low
     - The outline grows by one 2.16 um step when the north row would have less than 1.8 um
       free. The band pins stand in three groups with gaps between them (``dsp_*`` at 90 to
       115 um, ``ret_*`` at 143 to 168 um), which the plan now says. C1 is corrected. The strip's
       capacity is still open. In the routed partition of 5f5a6ad, 400 of the station's 548
       signal nets have wire up to 19.2 um west of the strip, so the strip is not kept to.
     - detailed route of the partition


Findings after the RTL freeze
-----------------------------

These came from the testbench and its mutant runs after the freeze. The RTL stays as frozen, so
the fix is in the specification and the tests.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 28 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - STATUS.IDLE was specified as "no block held", but it looks only at the column packer's
       slot count, the rate matcher's output FIFO and the return port register. A block's slot
       is freed when its last circular-buffer word is read, so IDLE reads 1 in the cycles in
       which the block's last beats are still in the rate matcher's row queues and beat
       assembly. Software that polls IDLE before a core reset can lose those beats. A mutant that
       drops the FIFO term from IDLE survived every run, because a read through ``clk_ctl``
       cannot be placed on the one core cycle in which it shows.
     - medium
     - The interface document states which registers IDLE reads, the rules that follow at the
       ports, and that a drained return bus is shown by BLOCK_COUNT, not by IDLE. RTL frozen,
       unchanged.
     - partition bench ``tb_part_idle`` (an extra bench of the partition's sign-off mutant and
       coverage checks)
