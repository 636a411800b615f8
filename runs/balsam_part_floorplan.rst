Partition floorplan at 58%: the band does not carry the lanes
=============================================================

The first full-size partition was taken through synthesis, floorplan, scan insertion, placement,
clock tree and global route to confirm the floorplan before the outline freeze, as the design
review asked (R7). It does not route: the global router leaves about 155,000 tracks of overflow.

Synthesis gave 117,000 to 123,000 cells as the RTL changed during the day (25,000 registers, all
scan flops after the swap but synchronizer stages), 18,000 um2 of standard cells against the
plan's 10,500, so the outline at 58% is 254.6 um square rather than 228 um. The SRAM block is
147 um wide, the central band 86 um tall and the pin channels 15 um. The floorplan check passes
on this layout:

::

    pass  pin groups run south to north: fti 12-56, dsp 60-104, ctl, scan 109-148, ret 153-196, fto 201-244 um
    pass  16 chains run from scan_in to scan_out
    pass  chain lengths 1574 to 1575
    pass  plain flip-flops only in synchronizers (7 plain)
    0 failed

Global route of the last run:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1071161        626961           58.53%             7 /  0 / 59512
    M3             1624376       1116727           68.75%             0 /  4 / 15671
    M4             1246560        889607           71.36%             6 /  0 / 68137
    M5             1667421        862945           51.75%             0 /  4 / 12194
    Total          5609518       3496240           62.33%            13 /  8 / 155514

.. image:: images/balsam_part_congestion.png
   :width: 480

Average use is 62%, but the overflow is local: it sits in the band between x of about 75 and
150 um, over the middle SRAM pairs and in the pin channel east of them, where the bank data of
all four banks meets the lanes and the east-west traffic to the sequencer, packer and rate
matcher. The west third of the band is nearly empty. The horizontal layers (M2 and M4) carry most
of the overflow, as the review's wiring estimate predicted.

Two changes were tried on the same netlist:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - placement WNS (ps)
   * - none (58%, density 0.66)
     - 180,220
     - -16.5
   * - 50% utilization (core 273.5 um, band 105 um)
     - 74,578
     - -43.7
   * - placement density 0.50
     - 196,565
     - -82.1

A taller band helps but does not close it even at 50%, and spreading the cells does not help at
all, so the cause is the arrangement and not the density. One fault of the power grid was found
and fixed on the way: each M3 strap was joined to the M5 strap above by a single via along its
whole length, whose M4 plate blocked every horizontal track under it; single vias every 2.16 um
gave 8% more M4 capacity (overflow 232,991 to 218,371 in that run).

Placement timing moved between -16 and -126 ps with the RTL, and after the clock tree the last
run is at -115.6 ps. The worst paths run from the column packer's write register into the
sequencer's booking logic, through the rate matcher's row request counters, and from
``fto_ready`` to the feedthrough station's 260 enables. Timing at global route (-380 to -830 ps)
is set by the congestion detours.

Open
----

- The floorplan must change before the outline is frozen. The plan's own alternatives are a
  taller band with SRAMs beside the lanes, rotators laid out in two dimensions, or fewer lanes.
  Two lanes miss the 128-cycle encode target (141 cycles) and three lanes do not fit their tables
  in the four SRAMs as the generator packs them now, so the arrangement is the first thing to
  change, with regions that keep each lane beside the SRAM thirds it reads.
- Placement WNS is above the -36 ps aim; the paths above need RTL work.
- Not run: detailed route, hold, IR drop, the power-grid check on the split vias.

The open-area arrangement
-------------------------

Before changing anything we counted the nets that cross vertical cuts of the band, from the
global-route guides of the first arrangement. The worst cut, at x = 140 um over the middle SRAM
pairs, is crossed by 3,724 nets, against about 2,700 horizontal tracks (M2 and M4) in the 85.6 um
band:

.. list-table::
   :header-rows: 1

   * - nets crossing x = 140 um
     - count
   * - the lanes' own rotator, accumulator and select nets
     - about 1,930 (52%)
   * - SRAM read data to the lanes and the rate matcher's fetch
     - about 750
   * - SRAM write data and write multiplexers
     - about 500
   * - sequencer
     - 77
   * - core solve
     - 69

Each lane reads all three thirds of a column, and the thirds sat at three different x, so each
lane's two 384-bit shifters cross every cut between thirds with about 770 wires. Four lanes need
about 3,100 tracks, more than the band has at any density. So the lanes needed an area with room
in both directions. The north row now holds eight SRAMs and the table stack, the south row only
two pairs (third 0 of banks 2 and 3 under its north pair, third 2 of banks 2 and 3 in the
south-east corner), and the core between them is open from the band to the south edge. The plan's
floorplan section gives the sizes.

All runs below used one netlist (synthesized at 11:08, 120,710 cells) at 58.0% utilization
unless marked; the placed utilization was 61.6 to 62.4%.

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - overflow (M2 / M3 / M4 / M5)
     - total
     - placement WNS / TNS (ps)
   * - base
     - two rows of three pairs
     - 63,059 / 18,997 / 69,120 / 16,132
     - 167,308
     - -82.9 / -13,845
   * - b
     - middle third facing a 60 um full-height slab
     - 4,858 / 20,999 / 5,013 / 20,069
     - 50,939
     - -41.8 / -3,839
   * - c
     - middle third in the north row, open area 100 um wide
     - 8,927 / 6,636 / 10,931 / 7,132
     - 33,626
     - -38.4 / -1,912
   * - e
     - c with the third-2 south pair in the south-east corner
     - 3,960 / 4,754 / 3,609 / 4,080
     - 16,403
     - -21.4 / -1,184
   * - f
     - e with the pins spread to face the rows, south-east pair at the strip
     - 1,477 / 503 / 1,258 / 435
     - 3,673
     - -36.1 / -3,334
   * - h2
     - f with the south row raised 2 um, corner pads and 4 um aprons
     - 731 / 123 / 531 / 93
     - 1,478
     - -8.3 / -34
   * - final4
     - the scripts as committed (10 um pads, 8 um aprons, top strip)
     - 863 / 42 / 871 / 26
     - 1,802
     - -14.5 / -639
   * - fresh5
     - the same scripts on the RTL of 12:44
     - 792 / 335 / 731 / 250
     - 2,108
     - +5.0 / 0

Lane regions (GPL-0301, the placer takes a region as a fence) and a 40% density cap over the west
band (DPL-0033 on the fixed taps) could not be run. Results moved by about 30% with small changes
of placement (a second seed of h2 gave 1,622 and -74.6 ps), so single differences of that size
mean little. The worst placement paths are inside units (sequencer booking, the rate matcher's
walker, set-up and fetch) and swing between -3 and -75 ps from run to run. SRAM read paths have
114 to 191 ps of slack at placement and paths into the SRAM pins 16 ps.

.. image:: images/balsam_part_open_congestion.png
   :width: 480

What remains of the overflow sits in the dead-end band over the south-west pair and its corner,
where the third-0 selects and write multiplexers gather, under the channel mouth of third 1 of
banks 0 and 1, and in the strip under the south-east pair. On the later RTL, a rotator built from
radix-3 stages raised each lane's crossing of a cut between thirds from about 770 to about 1,000
wires, and the band cuts reached 97%. A rotator that moves whole thirds first would cut the
wiring most.

Not run in this study: detailed route, hold and IR drop.

