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
