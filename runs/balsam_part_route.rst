Partition detailed route
========================

The partition routes with no violation from 5f5a6ad on. It did not route at 253ff32, and the
cause was the lanes' base-3 rotators, which came in with the size cuts of that commit.

At 253ff32: no route
--------------------

The partition of 253ff32 (104,722 to 106,048 synthesized cells, the open-area floorplan) was
taken through the clock tree, global route and detailed route with eight threads. The detailed
router stopped after 13 iterations with 831 violations and unrouted nets.

::

    Total          5529107       3142585           56.84%             7 /  7 / 13366
    [INFO DRT-0199]   Number of violations = 831.
    Error: detail_route.tcl, 79 Design has unrouted nets.

The same floorplan scripts had given 1,802 tracks of overflow on the netlist of 11:08 and 2,108 on
that of 12:44, and a layout of db5870b routed with no violation. The violations sat at the inner
top corner of the south-west pair (tightest gcell at 47.9, 87.8 um, 144% of what the router can
fill) and, less, at that of the south-east pair.

.. image:: images/balsam_part_route_congestion.png
   :width: 480

Diagnosis
---------

Each change below was placed from the same floorplan and judged by a global route of the
placement alone (the tree adds about a third). Placement knobs moved the overflow by up to 25%,
and two of them made it far worse.

.. list-table::
   :header-rows: 1

   * - change on the netlist of 253ff32
     - overflow after placement
     - placement WNS (ps)
   * - none
     - 9,771
     - +9.1
   * - second placement seed
     - 9,720
     - +3.8
   * - placement density 0.55, 0.50, 0.45 (from 0.66)
     - 9,151, 7,745, 10,053
     - +12.6, -17.5, +5.2
   * - two sites of padding on every cell
     - 14,530
     - -75.4
   * - lane registers kept in the open area during global placement
     - 453,802
     - -15.2
   * - 45% density cap over the band at both south corners
     - 47,070
     - -105.3
   * - bank select coded binary again
     - 9,202
     - -1.8

The cells at the hot corner were mostly 3:1 selects (297 AO332x1, 159 AO32x1 and 96 AO222x2 in
50 x 24 um), fed by the lanes' ``right_part_n`` registers and the SRAMs. We then took one unit at a
time back to its RTL of 1281353, before the size cuts, and placed again:

.. list-table::
   :header-rows: 1

   * - unit taken back
     - synthesized cells
     - overflow after placement
   * - none
     - 106,048
     - 9,771
   * - ``shift_lane``
     - 116,210
     - 2,620
   * - ``core_solve``
     - 108,388
     - 11,385
   * - rate matcher
     - 110,440
     - 6,884

So the lanes were the cause. Base-3 stages shift by 16 and 32, 48 and 96, 144 and 288 bits, which
is about a third more wire per bit than the base-2 shifts of 16 to 256, and each 3:1 select is a
seven- to nine-pin cell. The floorplan record had already seen the band cuts rise from about 770
to about 1,000 wires per lane.

Fix
---

5f5a6ad keeps the other lane cuts (polarity, one-hot bank select, V mod Z in two stages) and goes
back to base-2 shifters. ``Z - s`` is now registered with the right shift, so the left shifter
starts on a flop. The partition synthesizes to 113,192 cells. 64a547e also repairs timing on the
global routes, where the long bank-select and write-data nets first get their real length.

.. list-table::
   :header-rows: 1

   * - stage
     - 253ff32
     - 5f5a6ad / 64a547e
   * - placement WNS (ps)
     - +9.1
     - -100.4
   * - clock tree WNS (ps)
     - -61.6
     - -72.9
   * - global route overflow
     - 13,366
     - 2,632
   * - global route WNS (ps)
     - -296.0 (no repair)
     - -375.8 without repair, -125.2 with it
   * - detailed route
     - 831 violations after 13 iterations, unrouted nets
     - 0 violations after 6 iterations, 4 min 42 s, no antenna violation
   * - route WNS on extraction (ps)
     - not reached
     - -82.5, 742 endpoints

.. image:: images/balsam_part_routed_congestion.png
   :width: 480

The worst routed paths are inside the encoder's block set-up (``blk_pow`` to the lanes'
residues, -82.5 ps), the dispatch port's ready, ``core_solve``'s parity check, the rate matcher's
set-up divider and the packer's announcements into ``sched_seq`` (-54 ps). They are listed in
signoff/pending. Not run on this layout in this record: hold at the fast corner and IR drop,
which the sign-off run covers.
