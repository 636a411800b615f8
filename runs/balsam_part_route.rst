Partition detailed route at RTL 253ff32
=======================================

The partition of commit 253ff32 (104,722 to 106,048 synthesized cells, the open-area floorplan)
was taken through the clock tree, global route and detailed route with eight threads. It does
not route clean: the detailed router stopped after 13 iterations with 831 violations and
unrouted nets, and the flow ended there.

::

    Total          5529107       3142585           56.84%             7 /  7 / 13366
    [INFO DRT-0199]   Number of violations = 831.
    Error: detail_route.tcl, 79 Design has unrouted nets.

The same floorplan scripts had given 1,802 tracks of overflow on the netlist of 11:08 and 2,108
on that of 12:44, and a layout of the older RTL (db5870b) with these scripts routed with no
violation in 2 minutes 40 seconds. The netlist that this commit synthesizes gives 13,366.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
   * - placement
     - +9.1
     - 0
   * - clock tree (latency 374 to 418 ps, 3,442 hold buffers)
     - -61.6
     - -22.3
   * - global route
     - -296.0
     - -245.6

The violations (276 end-of-line keep-outs, 236 shorts, 131 end-of-line spacings, 84 dead ends,
51 metal and 36 cut spacings) sit almost all in two places, x 25 to 75 um and x 175 to 225 um at
y 75 to 100 um: the band just above the inner top corners of the two south pairs, where the
nets of the south pairs' channels meet those of the north pairs above them. The worst paths at
global route run from the SRAMs' read data through the bank selects of the lanes and of the rate
matcher's fetch (``bank1_hot`` to ``lane_in``, ``a_bank`` to ``b_words``), which cross the same
places.

.. image:: images/balsam_part_route_congestion.png
   :width: 480

Changes tried on the same netlist, each judged at global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - placement WNS (ps)
   * - none
     - 13,366
     - +9.1
   * - corner pads 16 um and aprons 12 um (from 10 and 8)
     - 14,898
     - -20.4
   * - south pairs' channels 22 um (from 15)
     - 38,913
     - +7.2
   * - south channels 22 um and placement density 0.60
     - 64,079
     - +5.6
   * - placement not timing driven
     - 14,101
     - -40.7

The nets crossing vertical cuts of the band, counted from the global-route guides, are within
about 4% of those of the 12:44 netlist that gave 2,108 (x = 30 um: 1,961 against 2,035; x = 50 um:
2,554 against 2,518; x = 70 um: 2,247 against 2,220). The band as a whole carries the same load,
so the difference is local, at the channel mouths, where ``core_solve``'s parity write data to
third 0 and the lanes' registered one-hot bank selects now gather (313 ``core_solve`` nets cross
x = 30 um against 235).

None helped: wider south channels take width from the open area, and the pads and a
placement that ignores timing leave the crossing nets where they are. The placement is the same
at four and at eight threads (+9.1 ps both). The partition therefore stops at global route in
the landing checks until it routes again, and the cause has to be found in what the later RTL
changed in the lanes' and the fetch's fan-in from the SRAMs.
