Balsam-LDPC plan
================

Balsam-LDPC encodes NR downlink transport blocks that arrive segmented, with their CRC, on a
256-bit stream. It encodes each code block with base graph 1 or 2, rate matches it, concatenates
the blocks of each codeword, scrambles and maps them, and drives two streams of 16 symbols per
cycle. The port-level behaviour is in the interface document; this plan covers how the design
meets it.

The design has two hardened levels in ASAP7 at 1.4 GHz.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - partition
     - ``balsam_part``
     - ``u_part0`` to ``u_part3``
     - 12 ``fakeram_256x128`` and 4 ``fakeram_256x64``
   * - top
     - ``balsam_cluster``
     - one
     - none

Data flow
---------

Blocks move from south to north. The input enters the spine at its south end, ``tb_params``
derives the block parameters from the header beat, and the dispatcher sends each block with a
descriptor beat to a partition of the pair that serves the codeword's output: ``u_part0`` and
``u_part1`` serve ``m0_axis``, ``u_part2`` and ``u_part3`` serve ``m1_axis``. Within a pair the
dispatcher alternates, skipping a partition that has no free slot. The returned blocks are
collected at the north end in dispatch order, joined across block boundaries, scrambled, mapped
and sent.

Inside a partition the column packer writes the information columns of a block into a free
circular-buffer slot, the encoder computes the parity columns into the same slot, and the rate
matcher reads the slot from k0, skips the fillers, interleaves across Qm rows and returns 128 bits
per cycle. The three stages work on different slots at once.

Units and internal interfaces
-----------------------------

Every unit is one module in one file under ``rtl/``. Widths below are fixed; a unit's own
internals are free. All internal logic runs on ``clk_core`` with an active-high synchronous
``rst`` from ``reset_sync``, and ``port_hold`` goes only to the skid buffers on the level's
ports. Streams are valid/ready: a beat moves on a cycle with both high, and valid, once high,
stays high with its data steady until the beat moves.

Shared modules (``rtl/common``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - use
   * - ``reset_sync``
     - synchronizer of a reset pin, outputs ``port_hold`` and ``rst``
   * - ``bit_sync``
     - two-stage synchronizer of a level
   * - ``clock_gate``
     - wrapper of the kit ICG, enable forced during reset, test enable from ``scan_en``
   * - ``skid_buffer``
     - two-entry register slice with registered ready, used at every port and bus station
   * - ``sync_fifo``
     - flip-flop FIFO
   * - ``cb_sram``, ``tbl_sram``
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64``

Partition (``balsam_part``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dsp_port``, ``ret_port`` and ``ft_station`` are skid buffers on the partition's pins.
``col_packer`` takes the dispatch stream, keeps the descriptor, assigns the block the next slot
(slots are used in turn, 0 to 14), writes its information columns (22 for base graph 1, 10 for
base graph 2, fillers as zeros) and then starts the encoder and hands the descriptor on to the
rate matcher. Column ``c`` of slot ``s`` lives in bank ``bank(bg, c)`` at row
``17 * s + index(bg, c)``, given by ``column_map``.

``column_map`` (combinational): ``input bg``, ``input [6:0] col``, ``output [1:0] bank``,
``output [4:0] index``.

``encoder`` groups ``sched_seq``, the four ``tbl_sram``, the ``shift_lane`` instances
(parameter ``LANES``) and ``core_solve``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``enable``
     - in
     - start no new block while 0
   * - ``start_valid``, ``start_ready``
     - in, out
     - a block whose information columns are all written
   * - ``start_slot[3:0]``, ``start_bg``, ``start_set[2:0]``, ``start_z[8:0]``
     - in
     - its slot, base graph (0 = base graph 1), set index and Z
   * - ``done_valid``, ``done_cycles[15:0]``
     - out
     - one-cycle pulse after the block's last parity write, with its encode cycles
   * - ``busy``
     - out
     - a block is being encoded
   * - ``bank_req[3:0]``, ``bank_we[3:0]``, ``bank_row[31:0]``, ``bank_wdata[1535:0]``
     - out
     - one request per bank per cycle, bank ``b`` in slice ``b``; always granted
   * - ``bank_rdata[1535:0]``
     - in
     - SRAM outputs of the four banks, valid the cycle after a read request
   * - ``tbl_valid``, ``tbl_we``, ``tbl_lane[1:0]``, ``tbl_addr[7:0]``, ``tbl_wdata[63:0]``
     - in
     - table access from ``ctl_slave``, only while idle and disabled
   * - ``tbl_rdata[63:0]``
     - out
     - read data, the cycle after ``tbl_valid``

``bank_arbiter`` (combinational) drives the four ``cb_bank`` instances. The encoder's requests
are always granted. The packer announces the banks of up to two finished columns a cycle ahead
(``pk_announce[3:0]``, ``pk_urgent``) and the encoder answers with ``pk_accept[3:0]``, the
announced banks that no candidate lane reads and no parity write takes. The packer books one,
the earlier column first, and the booked write (``pk_booked``, ``pk_bank[1:0]``, ``pk_row[7:0]``,
``pk_wdata[383:0]``) always gets its bank.
The arbiter tells the rate matcher which banks are left free (``rm_free[3:0]``), and the rate
matcher then reads only free banks (``rm_req[3:0]`` one-hot, ``rm_row[31:0]`` and
``rm_thirds[11:0]`` per bank), so its reads are never refused. ``cb_bank`` has ``ce[2:0]``, ``we``, ``addr[7:0]``, ``wdata[383:0]`` and
``rdata[383:0]``, three ``cb_sram`` side by side (bits 127:0, 255:128, 383:256).

``rate_matcher`` takes descriptors in slot order (``desc_valid``, ``desc_ready``,
``desc[127:0]``, ``desc_slot[3:0]``) and starts a block only after the encoder has reported it
done (it counts ``enc_done`` pulses). It reads through the arbiter,
sees the banks' outputs on ``bank_rdata[1535:0]``, pulses ``slot_release`` once it has read the
last word of a block, and returns the block on ``out_valid``, ``out_ready``, ``out_data[127:0]``,
``out_last`` in the return format of the interface document.

The packer hands blocks to the encoder through a start queue of 13 blocks, so it fills free
slots whether or not the encoder runs, and a held output still fills all 15. The encoder starts a
block only while at most one encoded block is owed to the return port, counting a block that
finishes in the same cycle. A partition returns every other block of its output, and the second
encoded block is the one that it returns in its next turn. A third would only run the lanes into
that turn, where they hold all four banks in about half of their cycles and starve the rate
matcher. The count falls to one when the rate matcher sends the last beat of a block, near the
end of the partition's own turn, so each encode (at most 116 cycles from its start) runs while
the other partition returns a block of at least 88 beats and the 22 beats buffered behind this
rate matcher drain. Back-pressure only lengthens the turns, so the rule depends neither on E
nor on the pattern of ``tready``. A 2-bit count of encoded blocks not yet returned makes the
decision.

``ctl_slave`` synchronizes the control handshake, holds the registers of the interface document
and drives the encoder's table access.

Cluster (``balsam_cluster``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_port``, ``tb_params``, ``dispatcher`` (with its four staging buffers), ``order_queue``,
``ctl_master`` and ``cluster_regs`` feed the four partitions through the bus stations of the bus
plan. Each output has an ``output_path``, which groups two ``ret_buffer``, the ``collector``,
``symbol_gearbox``, ``scrambler``, ``mapper`` and ``out_port``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``ord_valid``, ``ord_ready``
     - in, out
     - one order entry per block, in dispatch order
   * - ``ord_part``
     - in
     - which partition of the pair holds the block (0 for ``u_part0`` or ``u_part2``)
   * - ``ord_e[19:0]``, ``ord_qm[3:0]``
     - in
     - E and Qm of the block
   * - ``ord_first``, ``ord_last``
     - in
     - the block begins or ends its codeword
   * - ``ord_cinit[30:0]``
     - in
     - scrambling initialization of the codeword (read with ``ord_first``)
   * - ``credit_return[1:0]``
     - out
     - one-cycle pulse when the last beat of a block of partition ``p`` of the pair is taken
   * - ``ret_valid[1:0]``, ``ret_ready[1:0]``, ``ret_data[255:0]``, ``ret_last[1:0]``
     - in, out
     - the pair's return streams after the top's north registers
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[511:0]``, ``m_axis_tkeep[63:0]``,
       ``m_axis_tlast``
     - out, in, out, out, out
     - the symbol output port
   * - ``codeword_done``
     - out
     - one-cycle pulse when the last beat of a codeword leaves the port

``cluster_regs`` holds the cluster registers in ``clk_core`` behind the same four-phase
handshake as a partition, and ``ctl_master`` forwards each access in ``clk_ctl`` to its target.

Memories
--------

A partition's circular buffer has 15 slots of 17 rows in each of four banks. A bank row is one
column of up to 384 bits across three ``cb_sram`` side by side, and a column of Z bits uses
``ceil(Z/128)`` of them. Base graph 1 has 68 columns (22 information, 4 core parity and 42
extension parity), placed 17 to a bank by the schedule generator's column-to-bank map. Base graph
2 has 52 columns, 13 to a bank. Column ``c`` of slot ``s`` is at row ``17s + index(c)`` of bank
``bank(c)``, so 255 of the 256 rows are used. Slots are taken in turn and freed by the rate
matcher once it has read the block, so the dispatcher's credit of 15 blocks per partition can
never overrun them.

The four ``tbl_sram`` hold the schedule, one per lane. Only the 3,320 circulants that the lanes
read are stored (265 per set of base graph 1 and 150 per set of base graph 2, over eight sets),
each a 5-bit column and the 9-bit shift of TS 38.212 tables 5.3.2-2 and 5.3.2-3, four to a
64-bit word. The tables are loaded over the control port at boot, and the generator that writes
them reads the base graphs from the installed py3gpp package, so no table is committed.

Encoding schedule
-----------------

Each lane owns one row of the base graph at a time, with its own accumulator, and adds one
rotated column per step. A step issues one entry per lane, and the four entries of a step lie in
four different banks, so the lanes never contend. The four core rows go one to a lane first.
``core_solve`` then forms the core parity columns through the double-diagonal structure, and the
extension rows, which start with their information columns, add the core parity columns once they
are written. Each extension row ends in a parity write to its own column's bank, in a cycle that
the schedule keeps free of lane reads on that bank.

The generator (``model/schedule.py``) and ``sched_seq`` apply the same issue rules, so a table
can only slow the encoder, never cause a bank conflict:

- lanes take priority in lane order for base graph 1 and in reverse order for base graph 2;
- a lane that ends a row takes the next row at once, in row order;
- an entry waits while its bank is being written or taken by a lane of higher priority in that
  step, while it reads a core parity column that is not yet written, and while the write slot of
  its row, five steps later, is taken;
- each lane takes its rows in a fixed order, from a row mask in its own table, so a lane that
  waits never changes which rows the others take.

An announced packer column pauses all four lanes and the pending parity writes for one cycle,
at most once every six cycles and never on a block's first step, and a parity write that a pause
has delayed reads a held copy of its row sum. A block therefore takes at most 108 cycles for
base graph 1 and 81 for base graph 2; the workload measured 107 to 108.

The column-to-bank map puts core parity column ``kb + k`` in bank ``k``, so the four core parity
columns are written in one cycle. The bank loads, reads and writes together, are 79, 77, 79 and
76 for base graph 1 and 47, 50, 46 and 49 for base graph 2.

.. list-table::
   :header-rows: 1

   * - lanes
     - base graph
     - steps
     - core parity written at step
     - encode cycles
   * - 4
     - 1
     - 85
     - 26
     - 90
   * - 4
     - 2
     - 62
     - 15
     - 67
   * - 2
     - 1
     - 136
     -
     - 141

The figures are the same for every set and every Z, and the unit testbench measures the same
counts at the bank ports. Two lanes miss the 128-cycle target, and three lanes cannot hold their
tables in the four SRAMs, so the partition has four lanes.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t
     - bank read issued by ``sched_seq``
   * - t + 1
     - 4:1 bank select into the lane input register, masked to Z; V mod Z in two stages over t and t + 1
   * - t + 2, t + 3
     - the two shifters and their merge
   * - t + 4
     - accumulate

The first step comes 8 cycles after a block is started. An extension row's parity is written 5
steps after its last read, and the core parity columns 8 steps after the last core-row read.
``done_valid`` follows the last write by one cycle.

Table format
~~~~~~~~~~~~

Words 0 and 1 of each table SRAM index base graphs 1 and 2: byte ``s`` holds the first word of set
``s``. Words 2 and 3 hold each lane's row masks for the two base graphs. The entries start at
word 4, one stream per base graph and set, each on a new word, four 16-bit entries to a word.

.. list-table::
   :header-rows: 1

   * - bits
     - entry field
   * - 8:0
     - shift V as tabulated (reduced modulo Z in the lane)
   * - 13:9
     - column
   * - 14
     - last entry of its row
   * - 15
     - 0

With four lanes the SRAMs hold 212, 212, 228 and 212 of their 256 words.

Bank budget
-----------

For a maximum base-graph-1 block the banks see 265 lane reads, 46 parity writes, 22 column writes
of the packer and ``E/128`` word reads of the rate matcher, each taking one bank for one cycle.
At E = 11,280 that is 421 bank cycles of the 512 that four banks give in 128 cycles. The lanes
and parity writes have the banks first, the rate matcher next and the packer last. The rate
matcher's output FIFO rides over the cycles that the lanes take, and the packer, which writes the
next block, has the rest.

Column packer and rate matcher
------------------------------

The packer keeps a window of four dispatch beats and extracts each column in two register stages
(a whole-beat rotate with a byte shift, then a bit shift with the Z mask) ahead of the column
registers that request the bank; two finished columns can wait there, and they may be written in
either order. Past K' the window fills with zero beats, so fillers come out of the same path. At Z = 384 a block takes 70 cycles from its descriptor to the encoder start when
no write is refused.

The rate matcher derives each block's row lengths, buffer boundaries and the start of each of
the Qm rows with two dividers of two quotient bits a cycle, in 53 cycles, while the rows of the
previous block finish. A shared planner keeps one waiting read per bank and issues the oldest on
a free bank. A read covers the rest of its 128-bit word and, when its row has room, the next word
of the same column, stopping at the column end, the fillers or N_cb. Each row keeps a 384-bit bit
queue from which 16 bits are taken per step. The steps are interleaved and packed into 128-bit
beats, into a 16-beat output FIFO. The first beat of a block leaves 17 cycles after its start.
With every bank free it returns 0.949 beats per cycle at Qm = 8 (0.786 with 30% of bank cycles
refused at random), so a partition needs the other partition's turn to refill its FIFO and the
return buffers.

Throughput
----------

Each output needs 16 symbols, or 128 bits at 256QAM, per cycle. At E = 11,280 that is one block
every 88 cycles per output. The two partitions of a pair each return a block at 128 bits per
cycle, so each is busy returning half of the time and encodes its next block meanwhile, well
inside its 128-cycle budget. The collector switches between the pair's return buffers without a
lost cycle, handing the gearbox the partial last beat of one block and the first beat of the next
together.

The input must supply 192 bits per cycle for both outputs. A packet of six maximum blocks is one
header beat and 198 data beats. The header's decode of d cycles (12, or 14 with I_LBRM) overlaps
the first rows of its first block, which enter at a row a cycle. Those rows cannot leave the
staging buffer before the block's descriptor exists, and the buffer then drains at 128 bits, half
a row, per cycle. After the decode the rest of a 33-row block still enters at a row a cycle, so
the buffer gains half a row a cycle until it is full, and from then on a row enters every 2
cycles. Each row that the buffer lacks therefore costs 2 cycles, and a packet of a single such
block takes d + 69 - 2B cycles for a buffer of B rows, as the input unit test measures. This holds
while the buffer fills before the block's last row, which with this decode means 22 rows or
fewer. Each dispatch port's buffer holds 20 rows of 256 bits, so a packet takes 41 cycles, or 43
with I_LBRM, against the 44 cycles per packet that two outputs need at 16 symbols per cycle. With
19 rows it would take 43 and 45 cycles.

With partitions that take every beat, a pair of six-block packets (one for each output) took 416
cycles in the input unit test (20 pairs in 8,320 cycles), against 529 cycles in which both outputs together send 12 blocks.
The staging buffers let two dispatch ports drain at once, so the 256-bit input is not throttled
by a single 128-bit bus.

The 128-cycle encode and 16-symbol rates hold for base graph 1 at Z = 384. A bank row holds one
column, so the lanes read at most 4Z bits a cycle and the encode time in cycles is the same for
every Z. The rate matcher returns at most one 128-bit word per word read, so at Z of 128 and
below it is limited by the number of column words it can fetch and delivers about Z / 8 symbols
per cycle.

Bus plan
--------

Every dispatch and return bus has two register hops between the top's port register and the
partition's port register, for all four partitions, so the near and far partitions see the same
latency. Each hop passes one skid-buffer station that registers data, valid, last and ready.

.. list-table::
   :header-rows: 1

   * - bus
     - first hop
     - station
     - second hop
     - layers
   * - dispatch to ``u_part0``, ``u_part2``
     - top register, south spine
     - spine station, south spine
     - partition ``dsp`` register
     - M2 to M7 in the spine, M4 at the pins
   * - dispatch to ``u_part1``, ``u_part3``
     - top register, south spine
     - ``ft_station`` of ``u_part0``, ``u_part2``
     - partition ``dsp`` register
     - M4 and M5 in the feedthrough strip
   * - return from ``u_part1``, ``u_part3``
     - partition ``ret`` register
     - spine station, north spine
     - top register, north spine
     - M2 to M7 in the spine
   * - return from ``u_part0``, ``u_part2``
     - partition ``ret`` register
     - ``ft_station`` of ``u_part1``, ``u_part3``
     - top register, north spine
     - M4 and M5 in the feedthrough strip

The longest hop runs from a feedthrough station, about 115 um inside its partition, to the pin,
then 121 um up the spine edge from the south partition's ``fto`` pins to the north partition's
``dsp`` pins, and at most about 50 um on to the port register. The top's segments measured 0.9
to 1.3 ps per um of buffered wire after placement, so we take 1.0 ps per um, 70 ps for the
station's clock-to-output, 30 ps of setup and 20 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - part of the far hop
     - delay
     - budget
   * - station and 115 um inside the sending partition
     - 185 ps
     - 244 ps inside a partition
   * - 121 um between the partitions' pins
     - 121 ps
     - 206 ps left to the top (714 - 20 - 2 x 244)
   * - 50 um and setup inside the receiving partition
     - 80 ps
     - 244 ps inside a partition

The hop needs about 406 ps of the 714 ps. At the freeze each partition had 264 ps (244 after
uncertainty) between a pin and its port register and left 450 ps outside, for the station, the
wire between the partitions and the other side's register. The control acknowledge and read
data, which the top registers in ``clk_core``, keep that split.

The bus port budgets are now derived from the routed layouts of both levels, by port group and
by range of pins along the edge, with a maximum and a minimum budget for each range and the
margins of both sides. The `bus plan notes <bus_plan.rst>`_ give the measured stations, layers,
repeater sites, wire and hop delays of the eight buses, the derivation, and flat timing against
the budgets.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is near square and sized from 58% utilization of standard cells and SRAMs
over the core. The SRAMs take 19,663 um2 (twelve of 16.72 x 84 um and four of 16.72 x 42 um).
With the planned 10,500 um2 of cells the core would be about 52,000 um2, or 228 um on a side.

The outline was frozen at RTL freeze (5f5a6ad), from the synthesized netlist of that commit:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized
     - 113,192 cells, 17,707 um2
   * - SRAMs
     - 19,663 um2
   * - core area at 58%
     - (17,707 + 19,663) / 0.58 = 64,431 um2
   * - core width, the square root rounded to whole 0.27 um rows
     - 253.80 um
   * - core height, one 2.16 um step added so that 1.8 um stays free above the north row
     - 255.42 um
   * - core area and utilization
     - 64,826 um2, 57.6%
   * - core, lower left to upper right
     - (1.08, 1.08) to (254.88, 256.50) um
   * - die
     - 255.96 x 257.58 um

The north row's far pins are wired from the strip above it, which is why the height takes one
more step. After the clock tree, repair and fill the routed partition uses 64% of its core.

Each lane reads all three thirds of a column and rotates the 384-bit column, so its two shifters
cross every cut between the thirds with about 770 wires. With the thirds side by side in two
rows of three pairs, the 86 um band between the rows carried about 2,700 horizontal tracks
against 3,724 nets at its worst cut, and global route overflowed by 167,000 tracks. The
arrangement was therefore changed so that the lanes sit in an open area with room in both
directions:

- The north row holds eight circular-buffer SRAMs, back to back from the west edge as
  face-to-face pairs, because a fakeram has all its pins on one side edge. From west to east they
  are third 0 of banks 0 and 1, third 1 of banks 0 and 1, third 1 of banks 2 and 3, and third 2 of
  banks 0 and 1. The four table SRAMs follow as two stacked face-to-face pairs beside ``sched_seq``.
- The south row holds two flipped pairs, so that their pins face north. Third 0 of banks 2 and 3
  sits under its north pair, so its 4:1 select stays local, and third 2 of banks 2 and 3 sits in
  the south-east corner, next to the feedthrough strip.
- Each pair is 48.44 um wide with a 15 um channel between its SRAMs, at a pitch of 49.52 um. The
  rows stand at y 3.24 um and 170.64 um, which leaves an 83.4 um band under the north row.
- Between the two south pairs the core is open from the band to the south edge, 150 um wide and
  167 um tall. The router gives about 31.6 horizontal and 36.8 vertical tracks per um there.
  Placement puts the lanes in the band and the upper half of the open area, lane 0 over the
  south-west pair and lane 3 in the middle of the band. The packer and the rate matcher take the
  lower half of the open area, and the rate matcher also the east part under the table stack.
- Keep-outs cover the pin channels with 8 um aprons in front of their mouths, 15 um pads at the
  inner top corners of the south pairs, a 2.16 um strip under the south row and the strips above
  the north row and between the table stack and the feedthrough strip. Legalization also keeps
  out of the channels themselves and the corner pads, so no cell is placed there.
- The pins are on the east edge on M4, south to north ``fti_*``, ``dsp_*``, ``ctl_*`` and
  ``scan_*``, ``ret_*``, ``fto_*``. The 131 ``fti_*`` pins face the south row (y 3.6 to 84.7 um,
  0.624 um pitch), the 381 ``dsp_*``, control, scan and ``ret_*`` pins face the band in three groups
  at a 0.192 um pitch (``dsp_*`` at y 90 to 115 um, ``ret_*`` at 143 to 168 um) and the 131 ``fto_*`` pins face the north row (y 173.1 to 254.2 um).
  A 5.4 um strip along the east edge is fenced for the feedthrough station.

On one netlist the change took global-route overflow from 167,308 to 1,802 tracks and
placement WNS from -82.9 to -14.5 ps (see the run record of the partition floorplan). The band
cuts now carry at most 91% of their tracks and the open area's horizontal cuts 85%.

Cluster
~~~~~~~

The cluster is a vertical spine between two pairs of partitions. ``u_part0`` (south-west) and
``u_part1`` (north-west) are placed R0, ``u_part2`` (south-east) and ``u_part3`` (north-east) MY,
so every partition's pins face the spine. The channel between the north and south partitions is
at most 10 um. The top's planned 35,000 cells, with 17,000 flip-flops in the staging buffers,
would take about 12,000 um2, and at 65% density over a 466 um spine that gives a spine about
40 um wide. The top synthesizes to about 104,000 cells with 45,575 registers, 20,600 um2, or
about 23,900 um2 once its flops are scan flops, so the outline script sizes the spine from the
synthesized top at 45% density: about 102 um wide. With the 8.1 um channel and the measured
partition outline the die is about 618 x 528 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south, within the spine
     - ``s_axis_*``, ``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``
   * - north, the spine and up to 60 um into ``u_part1`` and ``u_part3``, on M6 and M7
     - ``m0_axis_*``, ``m1_axis_*``
   * - west, at the height of the west channel
     - ``ctl_*``, ``clk_ctl``, ``rst_ctl_n``

Partitions route on M1 to M5. The top routes up to M7, and M8 and M9 carry power.

Clocks and resets
-----------------

``clk_core`` enters at the south end of the spine. ``clk_ctl`` drives only ``ctl_master``. The
partitions and the top's registers are clocked by two trees from the port:

- The four partition clock pins are taken off the register tree and get a trunk of their own,
  built with BUFx24, BUFx16f and BUFx12f. It reaches the pins at about 260 ps at SS (153 ps at FF),
  within 1 ps of each other. The north pins are about 450 um of wire from the port, and each
  buffer stage takes 35 to 75 ps at SS, so no trunk we built came below 207 ps from its root.
- Inside a partition the tree is the partition's own. Its views give 374 ps of insertion at SS
  and 192 ps at FF for 25,000 sinks.
- The top's 51,850 registers hang on one register tree of about 400 ps. The flow adds delay
  buffers at the root of whichever tree is earlier until the top's partition-facing registers are
  in step with the partitions' own registers (the trunk arrival at the pin plus the views'
  insertion), within 15 ps at SS and at FF. The partition insertion is read from the views, so a
  new partition layout moves the top's tree with it.
- The port registers stay on the register tree. The sign-off command counts port budgets from
  the mean clock arrival at the registers and fails a port register more than 35.7 ps from that
  mean, so an early tap for the port registers would fail that check and would not buy budget.

The budget we first set (trunk 120 ps, partition tree 180 ps, port taps 250 ps) assumed that
insertion came out of the port budgets. It does not, and neither the trunk nor the partition
tree can meet it at this size. The cluster's insertion is about 650 ps at SS and 340 ps at FF,
for the top and the partitions alike, and it falls one for one with the partitions' own tree.
Its cost is on-chip variation on the uncommon part of the clock paths. The clock-tree stage of
the cluster writes the insertion of each sink group to ``4_cts_clock.rpt``.

Each reset pin is sampled by ``reset_sync`` in its own clock, in the top and in every
partition: a two-stage synchronizer, then a port-hold flop and a reset flop. The reset asserts
and releases at a clock edge. Port ready and valid are forced low from the port-hold flop, one
cycle before the logic is reset, and the port-hold flop feeds only the port skid buffers so that
its path to the pins stays short. The clock-gate
wrapper forces its enable during reset so gated registers take their reset. In ``test_mode`` the
synchronizer is bypassed so the chains control reset directly.

Scan
----

Every flop is a scan flop except the synchronizer stages. Each partition has 16 chains and the
top 8, stitched by location after the first global placement. No chain mixes ``clk_ctl`` and
``clk_core`` flops, so the top's control flops form a chain of their own, and no chain ends on a
synchronizer's first stage. ``scan_en`` drives the test enable of every clock gate and has its
own buffer tree. In ``shift`` mode both clocks run at 10 ns.

Power
-----

Partitions have M1 and M2 rails and M3 and M5 straps, with their supply pins on M5; the M5
straps cross the SRAMs' M4 stripes. A partition's M5 pairs stand every 5.4 um and its M3 pairs
under every other one, and under each one in the pin channels. A cell's current reaches an M3
pair along 18 nm rails, so the clock leaf buffers, the largest draws of current, are
centred under M3 pairs after the clock tree is built. The top joins the partitions' pins from M6 and M7 and
carries a mesh on M8 and M9, fed at bump sites. The bumps of each rail stand at a 50 um pitch, the
two rails in a checkerboard, each a 16 um pad over the M9 straps of its rail, with one more row
of each rail along the mesh edge that its last checkerboard row leaves open (``VDD`` north,
``VSS`` south). Each rail's M6 straps stand every 5.4 um and its M7 straps every 10.8 um, so
that a partition's current reaches M7 within a few microns of M6. The sign-off run
feeds each rail at three points on every strap of that rail under a pad (``make bump-sources``
writes them from the final layout). The 3% static drop per rail is shared as 1.0%
inside a partition and 2.0% at the top, because the two drops add. SRAM power is taken as 5 mW
for each 256 x 128 and 3 mW for each 256 x 64, 72 mW per partition.
