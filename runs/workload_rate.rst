Workload symbol rate
====================

The workload run of the testbench (base graph 1, Z = 384, 256QAM, six code blocks per transport
block, E = 11,280 and 11,288, transport blocks alternating between the outputs) must deliver 16
symbols per cycle on each output. The first complete RTL delivered 11.1, and the run stays a
listed miss.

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
