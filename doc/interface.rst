Balsam-LDPC interface
=====================

Balsam-LDPC takes transport blocks that are already segmented into code blocks with their CRC
attached, encodes each code block with the NR LDPC base graphs, rate matches it, concatenates
the blocks of each codeword, scrambles and maps them, and drives two symbol streams. The
equations are those of TS 38.212 (sections 5.2.2, 5.3.2, 5.4.2 and 7.2.2) and TS 38.211
(sections 5.1 and 7.3.1.1). This document states what is seen at the ports and registers of
the cluster (``balsam_cluster``) and of a partition (``balsam_part``), fully enough to write a
testbench from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk_core``
     - core clock, 714 ps. Every stream port is synchronous to it.
   * - ``clk_ctl``
     - control clock, 10 ns, asynchronous to ``clk_core``. The control port is synchronous to it.
   * - ``rst_core_n``
     - core reset, active low, asynchronous at the pin. It must stay low for at least four
       ``clk_core`` cycles and four ``clk_ctl`` cycles.
   * - ``rst_ctl_n``
     - control reset, active low, asynchronous at the pin, at least four ``clk_ctl`` cycles.

Each reset pin is sampled by a two-stage synchronizer in its own clock, in the top and again
in each partition, so reset is asserted and released at a clock edge. Two more stages follow: a
port hold that forces the port-facing ready and valid outputs low, and the logic reset one cycle
after it. So no transfer completes on the edge that resets the logic behind a port, and every
port shows ready and valid low while that logic is in reset and for the cycle before. The logic
reset reaches the registers four ``clk_core`` edges after the pin falls, and ends four edges after
it rises.

A core reset alone (``rst_core_n`` low, ``rst_ctl_n`` high):

- clears every ``clk_core`` register in the top and in all four partitions. Blocks in flight
  are lost, the slot credits return to 15 per partition, and the partitions' ENABLE bits and
  the cluster's ENABLE bit clear. The schedule tables in the SRAMs are kept, so software only
  sets ENABLE again;
- drops ``s_axis_tready``, ``m0_axis_tvalid`` and ``m1_axis_tvalid`` as described above.
  After the release the input port discards beats until a header beat (``s_axis_tuser`` = 1)
  arrives, so a source that continues an interrupted packet has its remaining beats discarded
  and counted;
- makes the control port answer any access to a ``clk_core`` target (cluster registers and
  partitions) with read data 0 and no write, and sets CTL_STATUS.DROPPED. An access that the
  target acknowledged before its logic reset can still complete as usual, and a read then
  returns the register's value. CTL_STATUS.CORE_RESET reads 1 from at most three ``clk_ctl``
  cycles after ``rst_core_n`` falls until at most three ``clk_ctl`` cycles after the core logic
  has left reset.

A control reset alone (``rst_ctl_n`` low, ``rst_core_n`` high) clears the control port's own
logic and CTL_STATUS. An access in progress is abandoned without an acknowledge. Traffic on the
stream ports goes on unchanged, and the core registers keep their values. The first access after
the release waits until every partition handshake has returned to idle.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``scan_en``
     - shift enable of every chain, and test enable of every clock gate
   * - ``test_mode``
     - bypasses the reset synchronizers
   * - ``scan_in[71:0]``, ``scan_out[71:0]``
     - chain inputs and outputs. Chain 7 holds the ``clk_ctl`` flops, and every other chain
       holds ``clk_core`` flops.

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns. In
functional mode both are held low. The chain inputs are then ignored, and the chain outputs
follow the last flop of each chain, so they must not be sampled.

Stream ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_axis_tdata[255:0]``
     - in
     - header and code block data
   * - ``s_axis_tuser``
     - in
     - 1 on a header beat, 0 on data beats
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - AXI4-Stream handshake
   * - ``s_axis_tlast``
     - in
     - last beat of a packet
   * - ``m0_axis_tdata[511:0]``, ``m1_axis_tdata[511:0]``
     - out
     - 16 symbols, symbol ``s`` in bits ``32s+31:32s``, I in the low half and Q in the high half
   * - ``m0_axis_tkeep[63:0]``, ``m1_axis_tkeep[63:0]``
     - out
     - four bits per valid symbol, symbols packed from symbol 0
   * - ``m0_axis_tvalid``, ``m0_axis_tready``, and the same for ``m1``
     - out, in
     - AXI4-Stream handshake
   * - ``m0_axis_tlast``, ``m1_axis_tlast``
     - out
     - last beat of a codeword

A packet is one transport block: a header beat followed by its code blocks. Code block ``r``
(``r`` = 0 to C-1) takes ``ceil(K'/256)`` beats and starts on a new beat. Bit ``k`` of the
block (TS 38.212 ``c_rk``, ``k`` = 0 to K'-1) is ``s_axis_tdata[k mod 256]`` of the block's
beat ``floor(k/256)``. Unused bits of a block's last beat are ignored. ``s_axis_tlast`` marks
the last beat of the packet, so a packet has ``1 + C * ceil(K'/256)`` beats. ``s_axis_tuser``
is read only where a header is expected.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 20:0
     - A, transport block size in bits
     - 24 to 1,277,992
   * - 41:32
     - R, target code rate times 1024
     - 30 to 948
   * - 49:48
     - rv, redundancy version
     - 0 to 3
   * - 59:56
     - Qm, bits per symbol
     - 2, 4, 6 or 8
   * - 62:60
     - NL, number of layers of the codeword
     - 1 to 4
   * - 95:64
     - G, coded bits of the codeword
     - 1 to 2^24 - 1, a multiple of NL * Qm
   * - 96
     - I_LBRM, limited buffer rate matching
     -
   * - 100
     - output: 0 for ``m0_axis``, 1 for ``m1_axis``
     -
   * - 159:128
     - TBS_LBRM, for limited buffer rate matching
     - 1 or more when I_LBRM is 1
   * - 175:160
     - n_RNTI
     -
   * - 185:176
     - n_ID
     - 0 to 1023
   * - 188
     - q, codeword index for the scrambling initialization
     -

Other bits are ignored. The cluster derives, per TS 38.212:

- the base graph from A and R (section 7.2.2): base graph 2 if A is at most 292, or A is at most
  3824 and R at most 686 (0.67 * 1024, truncated), or R at most 256; base graph 1 otherwise;
- B = A + 24 for A above 3824, else A + 16; the number of code blocks C and K' (section 5.2.2),
  with K' = floor(B'/C) where a non-standard A leaves B' not a multiple of C;
- Kb, the lifting size Z as the smallest of the 51 sizes with Kb * Z at least K', its set index,
  K (22Z or 10Z) and the filler count F = K - K';
- N_cb (section 5.4.2.1), with N_ref = floor(3 * TBS_LBRM / (2C)) when I_LBRM is 1;
- E of each block, with C' = C (section 5.4.2.1);
- k0 from rv (section 5.4.2.1, table 5.4.2.1-2);
- c_init = n_RNTI * 2^15 + q * 2^14 + n_ID (TS 38.211 section 7.3.1.1).

A header is rejected when A, R, rv, Qm or NL is out of range, G is 0 or not a multiple of
NL * Qm, C is above 255, a block's E is 0 (G / (NL * Qm) below C) or above 2^20 - 1, or
I_LBRM is 1 with N_ref of 0 (3 * TBS_LBRM below 2C). G is 32 bits wide in the header, so a
value above 2^24 - 1 is rejected too. The whole packet is then discarded, STATUS.BAD_HEADER is set
and BAD_HEADER_COUNT counts it. The beats of a rejected packet are not counted in DISCARD_COUNT.

Timing of the input
~~~~~~~~~~~~~~~~~~~

The parameters of a header take 12 cycles to derive, or 14 when I_LBRM is 1. Meanwhile the
cluster already takes up to min(floor(A/256), 16) beats of the first block (7 when R is at most
256), so ``s_axis_tready`` is low for at most 14 cycles per header on that account. Data beats are
taken at up to one per cycle. ``s_axis_tready`` is also low while the cluster's ENABLE bit is 0, while the destination
partition has no free slot, and while its staging buffer is full. The beats taken during the
decode of a header that is then rejected are discarded with the rest of its packet.

Short and long packets
~~~~~~~~~~~~~~~~~~~~~~

A packet whose ``s_axis_tlast`` comes before its expected last beat is completed by the cluster
with zero bits: the remaining beats of the packet are generated as zeros, every block is encoded
and sent, STATUS.SHORT_PACKET is set and SHORT_PACKET_COUNT counts it. While the padding is
generated the input takes at most two more beats, into its skid buffer, so the third beat after
the short packet's last beat is taken at least N + 1 cycles after it, where N is the number of
beats generated. A packet whose expected last beat has ``s_axis_tlast`` low is
cut there: its own blocks are sent, the following beats are discarded up to and including the
next beat with ``s_axis_tlast``, and STATUS.LONG_PACKET is set and LONG_PACKET_COUNT counts it.
The beats cut from a long packet are not counted in DISCARD_COUNT.

Where a header is expected, a beat with ``s_axis_tuser`` = 0 is discarded and counted in
DISCARD_COUNT, with STATUS.DISCARDED set.

Output streams
~~~~~~~~~~~~~~

Each codeword (the G bits of one transport block) goes to the output named in its header, in
the order the headers were accepted. The bits of the codeword are the concatenated rate-matched
blocks ``f`` of section 5.4.2.2 and 5.5, scrambled by TS 38.211 section 7.3.1.1 with bit 0 of
the codeword first, and mapped per TS 38.211 section 5.1 to G / Qm symbols. Symbol ``n`` of the
codeword uses bits ``n*Qm`` to ``n*Qm+Qm-1``. Each beat carries 16 symbols, and the last beat
of a codeword may carry fewer, with ``tkeep`` showing which and ``tlast`` set. The data of
symbols that ``tkeep`` leaves out is not defined. The two outputs
are independent: one held back with ``tready`` low never stops the other, once the input has
moved past the blocks of the held output that the staging buffers and slots can take.

I and Q are 16-bit two's complement with 1.0 at 2^14. Each level is
``round(l * 2^14 / sqrt(S))`` for the odd amplitude ``l``, rounded to the nearest integer, where
S is 2, 10, 42 and 170 for QPSK, 16QAM, 64QAM and 256QAM.

.. list-table::
   :header-rows: 1

   * - Qm
     - levels for l = 1, 3, 5, ... 15
   * - 2
     - 11585
   * - 4
     - 5181, 15543
   * - 6
     - 2528, 7584, 12641, 17697
   * - 8
     - 1257, 3770, 6283, 8796, 11309, 13823, 16336, 18849

Rates
~~~~~

With base graph 1, Z = 384, at least 1,408 symbols per block (E of 11,264 bits or more at
256QAM, 8,448 at 64QAM) and six code blocks per transport block, each output delivers 16 symbols
in every cycle in which its ``tready`` is high.

Packets of a single code block cost a header decode each. With base graph 1, Z = 384, Qm = 8,
E = 11,264 and such packets alternating between the outputs, the input takes a packet every 43
cycles when I_LBRM is 1 and every 41 cycles when I_LBRM is 0. Each output then delivers 16
symbols in every cycle in which its ``tready`` is high, for any rv, from its tenth codeword after
the input has been idle. When the input then offers a packet every 44 cycles or more, every
codeword's last beat leaves within 450 cycles of its packet's header beat.

A partition encodes a block in at most 128 cycles
from its first schedule step to its last parity write. Smaller lifting sizes take the same
number of schedule steps for fewer bits, so the encode rate in bits falls in proportion to Z,
and the rate matcher needs a circular-buffer word for every 128 or fewer bits that it returns,
which for Z of 128 or less limits each output to about Z / 8 symbols per cycle.

Control port
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ctl_req``
     - in
     - request, held high until ``ctl_ack`` rises
   * - ``ctl_we``
     - in
     - 1 for a write
   * - ``ctl_addr[31:0]``
     - in
     - byte address, bits 31:20 and 1:0 ignored
   * - ``ctl_wdata[31:0]``
     - in
     - write data
   * - ``ctl_ack``
     - out
     - acknowledge
   * - ``ctl_rdata[31:0]``
     - out
     - read data, valid while ``ctl_ack`` is high

Every port is synchronous to ``clk_ctl``. An access is a four-phase handshake: the master sets
``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` and raises ``ctl_req``; the port raises ``ctl_ack``
when the access is done; the master lowers ``ctl_req``; the port lowers ``ctl_ack``. The master
holds its outputs steady while ``ctl_req`` is high, and starts the next access only after
``ctl_ack`` has fallen. Only one access is in progress at a time, so accesses complete in order.

Address bits 19:16 select the target, and bits 15:0 the register within it.

.. list-table::
   :header-rows: 1

   * - bits 19:16
     - target
   * - 0
     - cluster registers
   * - 1 to 4
     - partition ``u_part0`` to ``u_part3``
   * - 14
     - control port status
   * - 15
     - all four partitions: a write goes to each, a read goes to ``u_part0`` alone
   * - other
     - none: a read returns 0 and a write is ignored

Bits and offsets that are not listed read 0, and writes to them are ignored.

Cluster registers
~~~~~~~~~~~~~~~~~

All counters are 32 bits, clear at core reset and wrap.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x0000
     - CTRL
     - read-write
     - bit 0 ENABLE: the input port takes beats only while it is 1
   * - 0x0004
     - STATUS
     - read, write 1 to clear
     - bit 0 BAD_HEADER, bit 1 SHORT_PACKET, bit 2 LONG_PACKET, bit 3 DISCARDED
   * - 0x0008
     - BAD_HEADER_COUNT
     - read
     - rejected headers
   * - 0x000C
     - SHORT_PACKET_COUNT
     - read
     - packets completed with zeros
   * - 0x0010
     - LONG_PACKET_COUNT
     - read
     - packets cut at their expected length
   * - 0x0014
     - DISCARD_COUNT
     - read
     - beats discarded while a header was expected
   * - 0x0018
     - TB_COUNT
     - read
     - headers accepted
   * - 0x001C
     - BLOCK_COUNT
     - read
     - code blocks dispatched
   * - 0x0020
     - CODEWORD_COUNT0
     - read
     - codewords completed on ``m0_axis``
   * - 0x0024
     - CODEWORD_COUNT1
     - read
     - codewords completed on ``m1_axis``

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x0000
     - CTRL
     - read-write
     - bit 0 ENABLE: the partition starts encoding blocks only while it is 1
   * - 0x0004
     - STATUS
     - read, write 1 to clear bit 1
     - bit 0 IDLE (no slot held and no beat at the return port, defined below), bit 1
       TABLE_ERROR (a table access was refused), bit 2
       ENCODING (a block is being encoded)
   * - 0x0008
     - ENC_CYCLES_LAST
     - read
     - cycles of the last encoded block, from its first schedule step to its last parity write
   * - 0x000C
     - ENC_CYCLES_MAX
     - read, any write clears
     - largest ENC_CYCLES_LAST since reset or the last clear
   * - 0x0010
     - BLOCK_COUNT
     - read
     - blocks returned
   * - 0x0014
     - SLOTS_USED
     - read
     - circular-buffer slots holding a block, 0 to 15
   * - 0x8000 to 0x9FFF
     - TABLE
     - read-write
     - schedule table: lane ``addr[12:11]``, word ``addr[10:3]``, half ``addr[2]``

A partition whose ENABLE is 0 takes a few more blocks (the number is not specified). The next
block for it stalls the input, which holds back new traffic for both outputs until ENABLE is set
again.

STATUS.IDLE is 1 in a cycle in which all of these hold:

- the column packer waits for a descriptor and holds no circular-buffer slot (SLOTS_USED is 0);
- the rate matcher's 16-beat output FIFO is empty;
- the return port register holds no beat (``ret_valid`` is low).

A block holds its slot from the cycle after the packer takes its descriptor until the rate
matcher has read its last circular-buffer word. A packer that waits for a descriptor takes it in
the cycle after the descriptor beat is taken at ``dsp_*``. IDLE does not look at the dispatch
port register, nor at the rate matcher's row queues, interleaver and beat assembly. After the
slot of the last block held is freed, the last beats of that block can still be in those stages,
and IDLE then reads 1 in each cycle in which none of them is in the FIFO or the return port
register. At the ports this gives the following rules:

- IDLE is 0 in a cycle in which ``ret_valid`` is high, and in a cycle in which ``ret_valid`` is
  low and is high in the next cycle (a beat in the FIFO);
- IDLE is 0 while ENCODING is 1, and from the second cycle after a block's descriptor beat is
  taken until the cycle after its last data beat is taken;
- IDLE is 1 in a cycle in which every block whose descriptor beat was taken two or more cycles
  before has had its beat with ``ret_last`` taken in an earlier cycle;
- in the other cycles IDLE follows the slot count, which the ports do not show. It is 0 until
  the rate matcher has read the block's last word, and it can be 1 from then until the block's
  last beat is taken.

IDLE = 1 therefore does not mean that the return bus is drained. Software that needs every block
returned, before a core reset for example, must see BLOCK_COUNT reach the number of blocks sent.
BLOCK_COUNT counts a block when its beat with ``ret_last`` is taken, so in the cluster the four
partitions' BLOCK_COUNT then add up to the cluster's BLOCK_COUNT.

A read samples the partition's registers in one ``clk_core`` cycle. When rising edge ``n`` of
``clk_core`` is the first to see ``ctl_req`` high, that is the cycle that begins at edge ``n + 2``.

A table word is 64 bits. A write to the low half (``addr[2]`` = 0) is held in the partition; a
write to the high half writes the whole word, the held low half with it. A read returns the
addressed half of the stored word. Table accesses are carried out only while ENABLE is 0 and no
block is being encoded. Otherwise a write is dropped, a read returns 0, and STATUS.TABLE_ERROR is
set. The table's contents and layout are given by the schedule generator.

Control port status
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x0000
     - CTL_STATUS
     - read, write 1 to clear bit 1
     - bit 0 CORE_RESET (the core logic is in reset), bit 1 DROPPED (an access to a core target
       was answered without being carried out because of a core reset)

Where requests meet
-------------------

- Control accesses and stream traffic: register writes take effect at a ``clk_core`` edge
  between beats. Clearing ENABLE in the cluster stops the input after the beat in progress;
  clearing it in a partition lets the block being encoded finish and holds the rest.
- Table accesses and encoding: refused while a partition encodes or is enabled (above).
- A counter read and an event in the same cycle: the read returns the value before the event.
- A write-1-to-clear and a new event of the same bit in the same cycle: the bit stays set.
- Broadcast writes reach the four partitions in any order; the access completes when all four
  have acknowledged.
- Inside a partition the circular-buffer banks are shared by the lanes' reads and parity writes,
  the rate matcher's reads and the column packer's writes. The packer announces the banks of up
  to two finished columns a cycle ahead and books one that the lanes leave free; an announced
  column pauses the lanes for a cycle, at most once every six cycles and never on a block's
  first step, unless a parity write needs its bank. The columns of a block can be written in any
  order. A booked write comes before the rate matcher, which reads only the banks that are left.
  Which requester waits changes no output, only the cycles taken.

Partition ports
---------------

A partition has one clock and no ``clk_ctl``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock and reset
   * - ``dsp_valid``, ``dsp_ready``, ``dsp_data[127:0]``, ``dsp_last``
     - in, out, in, in
     - dispatch bus
   * - ``ret_valid``, ``ret_ready``, ``ret_data[127:0]``, ``ret_last``
     - out, in, out, out
     - return bus
   * - ``fti_valid``, ``fti_ready``, ``fti_data[127:0]``, ``fti_last``
     - in, out, in, in
     - feedthrough input
   * - ``fto_valid``, ``fto_ready``, ``fto_data[127:0]``, ``fto_last``
     - out, in, out, out
     - feedthrough output
   * - ``ctl_req``, ``ctl_we``, ``ctl_addr[15:0]``, ``ctl_wdata[31:0]``
     - in
     - control request, asynchronous to ``clk_core``
   * - ``ctl_ack``, ``ctl_rdata[31:0]``
     - out
     - control acknowledge, registered in ``clk_core``
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - scan

The feedthrough passes every beat from ``fti`` to ``fto`` unchanged, in order, through one
register station, with ``fti_ready`` registered. It is independent of the rest of the partition.

A dispatched block is a descriptor beat followed by ``ceil(K'/128)`` data beats, the last with
``dsp_last``. Bit ``k`` of the block is ``dsp_data[k mod 128]`` of data beat ``floor(k/128)``.

.. list-table::
   :header-rows: 1

   * - bits
     - descriptor field
   * - 8:0
     - Z
   * - 11:9
     - set index
   * - 12
     - base graph: 0 for base graph 1, 1 for base graph 2
   * - 19:16
     - Qm
   * - 31:24
     - block sequence number, for tracing only
   * - 45:32
     - K'
   * - 61:48
     - F
   * - 83:64
     - E
   * - 110:96
     - N_cb
   * - 126:112
     - k0

The partition returns the blocks in the order it received them. A returned block is
``ceil(E/128)`` beats of the rate-matched and interleaved bits ``f`` of TS 38.212 section
5.4.2.2: bit ``k`` is ``ret_data[k mod 128]`` of beat ``floor(k/128)``, bits past E in the last
beat are 0, and the last beat has ``ret_last``. A partition holds at most 15 blocks, from the
descriptor's arrival until its last returned beat is taken. The sender must not send a 16th.

The partition's control handshake is the same four-phase handshake as the cluster's, with
``ctl_req`` synchronized into ``clk_core``. The address, write and data inputs are steady while
``ctl_req`` is high.
