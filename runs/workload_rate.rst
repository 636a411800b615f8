Workload symbol rate
====================

The workload run of the testbench (base graph 1, Z = 384, 256QAM, six code blocks per transport
block, E = 11,280 and 11,288, transport blocks alternating between the outputs) must deliver 16
symbols per cycle on each output. The first complete RTL delivered 11.1. The start rule of the
last step below brought it to 16.000 on the bench's 12 packets and on 40 packets, and the run
now passes.

Findings, from a monitored copy of the bench that counts stalls per partition and prints the
arrival, encode, rate-matcher and return events of each block, on a 40-packet version of the
workload:

- Within a transport block the returned blocks follow each other every 74 to 88 cycles, which is
  the full rate. The loss is at transport-block boundaries, where an output waits 150 to 250
  cycles for the next codeword's first block.
- The input limits how far ahead of the outputs the cluster can run. A maximum block fills half
  of its staging buffer and then drains at 128 bits per cycle into its partition, about 35 input
  cycles a block, so a pair of packets (one per output) needs about 478 input cycles against the
  529 in which both outputs send them. That leaves about 10% to hide a latency of about 290
  cycles from a block's arrival to its first returned beat, and any stall of a dispatch port
  spends it.
- The dispatch ports stalled because the column packer, lowest in the bank arbitration, lost its
  bank to the encoder's lanes about two times in three while a block was being encoded.

.. list-table::
   :header-rows: 1

   * - RTL
     - input cycles, 40 packets
     - u_part0 dispatch stalls, 40 packets
     - symbols per cycle, 40 packets
     - symbols per cycle, bench workload (12 packets)
     - encode cycles
   * - first complete RTL (working tree just before 4645c3e)
     - 16,043
     - 2,259
     - 10.67
     - 11.09
     - 90
   * - header decode overlapped with the first block (6c0dbfd)
     - 15,839
     - not measured
     - not measured
     - 11.10
     - 90
   * - packer books its bank a cycle ahead, lanes pause once for it (dd197a3)
     - 11,915
     - 1,220
     - 12.12
     - 12.36
     - 105
   * - encode starts in the other partition's turn; rate matcher reads free banks, two words at a time (0663028)
     - 10,790
     - 456
     - 15.34
     - 14.82
     - 106
   * - packer offers two finished columns and writes whichever bank is left free (c3aa472)
     - 10,379
     - 410
     - 15.79
     - 15.11
     - 108

The last step came from per-cycle traces. The collector stalled 60 to 115 cycles on the third
and fourth block of each codeword, because the same partition was encoding the next transport
block's blocks during its own turn, and while the lanes ran they held all four banks in 55% of
cycles, leaving the rate matcher 0.27 reads per cycle against 0.51 otherwise. Encodes now start
only while the return port holds the rate matcher back or it has nothing encoded, and not while a
block arrives; the rate matcher sees which banks are free and can read two words of a column in
one access. On their own, starting encodes that way gave 12.5 and an 8-deep buffer behind the
dispatch port 11.8, so neither was kept alone.

Before the last step the input was the limit: about 270 cycles per packet where the outputs
allow 264. Each header
costs 13 cycles of input and each packet's first block about 17 more, because it cannot drain to
its partition before its descriptor exists, and the dispatch ports still stall while their
encoder runs (456 cycles for u_part0 over 40 packets). The encode cycles stay within the
128-cycle limit. The first output beat now comes 374 cycles after the first input beat (286
before), and a single partition whose return is always ready encodes only when its rate matcher
has run dry (1,068 beats in 1,920 cycles in the partition's rate test).

The last step lets the packer hold two finished columns and write whichever bank the lanes leave
free, which took the input to 259.5 cycles a packet and the workload to 15.11 symbols per cycle
(15.79 over 40 packets), with 108 encode cycles. A shorter header decode (14 cycles instead of
29, with radix-16 dividers and about 3,900 more cells) was tried on top and not kept: the
workload fell to 14.65 (15.68 over 40 packets), because the partitions' intake, not the decode,
now sets the input's pace. Most of u_part0's remaining hold-off is the packer waiting for a
block's last columns before it takes the next descriptor.

The start rule
--------------

Traces of the last RTL above showed that the loss was a start-up effect and not a steady rate.
Both the 12-packet and the 40-packet workload lost the same 124 output stall cycles, all in
codewords 2 and 3, and none from the fourth codeword on. A much faster input (34-row staging
buffers, 209 input cycles a packet, about 17,000 more flops, measured and not kept) still gave
15.985, and holding the first output back by up to 200 cycles gave 15.11 to 15.32. So the input
was not the cause.

The cause was the encoder's start rule. A partition receives three blocks in a burst, and
"start whenever no encoded block waits" encoded them back to back through the partition's own
turn on the return bus. The rate matcher then starved, and one block took 242 cycles to return
its 88 beats. A block now starts while the return port holds the rate matcher back, or once
every encoded block has been returned, and in that case the next queued block may follow at
once until the first starts to return. Without the follow-on the workload fell to 13.35, and
"at most one block owed" gave 15.78. The header decode was also shortened to 23 cycles (29 with
I_LBRM) by dividing G by the odd factor of NL times Qm, which is 1, 3 or 9, four bits a cycle.
It was compared with the old divider on 20,000 random headers with every output and reject flag
equal.

.. list-table::
   :header-rows: 1

   * - RTL
     - symbols per cycle, 12 packets
     - symbols per cycle, 40 packets
     - encode cycles
     - input cycles, 12 packets
     - first output beat
   * - before (c3aa472 with 77b49fd)
     - 15.114
     - 15.794
     - 108
     - 3,076
     - 272
   * - start rule alone
     - 16.000
     - 16.000
     - 108
     - 3,086
     - 272
   * - shorter decode alone
     - 15.306
     - 15.840
     - 108
     - 3,000
     - 266
   * - both (kept)
     - 16.000
     - 16.000
     - 108
     - 3,026
     - 266

With the kept RTL all seven runs of the testbench pass. The return buffer being read never fell
below 13 of its 16 beats during a block in the window. Transport blocks of 3, 4 and 5 code blocks
give 15.956, 15.989 and 15.998 (13.65, 14.48 and 15.08 before), the best that those sizes allow in
the window. A partition whose return is always ready now returns 1,068 beats in 2,138 cycles in
the partition's rate test, against 1,920 before, because it is never held back and so encodes
only from idle. The cost is six registers in each partition; the top's header decode grew by
about 260 cells.

