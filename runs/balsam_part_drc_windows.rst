Partition DRC on windows over the SRAMs
=======================================

The SRAMs have no layout in the kit, so over an SRAM the GDS holds only the supply grid and the
vias that join its M5 straps to the SRAM's M4 supply stripes. Each such via carries an M4 plate
of 120 x 96 nm. With no stripe drawn under it, the plate stands alone, and 96 nm is an even
multiple of M4's 24 nm minimum width, which the flow's KLayout deck flags as M4.W.3. An earlier
sign-off run of the cluster found 4,401 of these markers in its sample of windows. A grid step
that trims the plates to 72 nm (``flow/balsam_part/post_pdn.tcl`` at commit 176d944) was tried
on an experimental layout (part-trim in ``runs/balsam_part_grid_ports.rst``). It is not in the
landed flow, because no layout with it and the derived port budgets has yet routed clean, so
``make drc-windows`` on the landed layout still fails on M4.W.3.

The sign-off's drc check samples 10 um windows over the whole die, so it can miss the SRAMs.
``scripts/drc_windows.py`` (``make drc-windows``) runs the same deck on windows drawn over
every SRAM, so that the vias are seen at the partition without a sign-off run.

Windows
-------

The script reads the SRAM instances and their placements from the routed DEF, and the macro
sizes and pin edges from the SRAM LEF files in ``$FLOW_HOME``. Every SRAM gets three windows of
10 x 10 um:

- ``centre``, centred on the SRAM;
- ``pin``, across the middle of the pin edge, three quarters over the SRAM and a quarter over
  the logic beside it;
- ``corner``, inside the SRAM in the corner away from the pin edge, at the macro's high end.

The partition's 16 SRAMs give 48 windows. One more window sits in the logic at the core's centre
(122.98 to 132.98 um by 123.79 to 133.79 um), clear of every SRAM. Every SRAM window holds 42 to
84 V4 cuts over the SRAM, 2,810 in all. A pin window overlaps its SRAM's centre window, so the
cuts and markers in a strip 2.14 um wide are counted in both.

The GDS is read once, clipped to each window with KLayout's ``Layout.clip`` and flattened, and
the deck from ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc`` runs on each clip as the flow's
``make drc`` runs it, three clips at a time. Clipping cuts every shape that crosses the window
edge, and the cut ends give markers that the whole layout does not have (short widths, small
areas, vias left outside metal). A marker is therefore counted only when it touches the window
shrunk by 1 um on each side. The clip is flat, so a marker counts once for each placement,
whereas the flow's hierarchical report lists it once for each cell. The counts below are not
comparable with the sign-off's 4,401.

The check fails on any counted marker, on a deck run that fails or leaves an error in its log,
on a report it cannot read, on an SRAM window with no V4 cut, and when no window is drawn. Note
that KLayout exits 0 when the deck cannot write its report. The script's first version gave the
deck a relative report path, which the deck takes from the clip's folder, and the check failed
on all 49 windows with "deck wrote no report".

Results
-------

Before is the partition's final GDS and DEF in the main build, with the plates untrimmed
(``/var/cache/balsam/build/balsam_part/final``). After is the experiment build with the grid
step added (``/var/cache/balsam/exp/pdn-build/balsam_part/final``, 9,534 trimmed vias in its
DEF). Both were run with the script at 975b28c. The after layout was routed again, so its logic
window is not the same layout as before.

Markers counted inside the 1 um margin:

.. list-table::
   :header-rows: 1

   * - rule
     - SRAM centre, before
     - SRAM pin, before
     - SRAM corner, before
     - logic, before
     - SRAM centre, after
     - SRAM pin, after
     - SRAM corner, after
     - logic, after
   * - M4.W.3
     - 1,008
     - 806
     - 986
     - 0
     - 0
     - 0
     - 0
     - 0
   * - V4.M5.AUX.2
     - 1,008
     - 816
     - 986
     - 8
     - 1,008
     - 816
     - 986
     - 8
   * - V2.M3.AUX.2
     - 0
     - 30
     - 0
     - 58
     - 0
     - 30
     - 0
     - 58
   * - M4.S.5
     - 0
     - 4
     - 0
     - 56
     - 0
     - 2
     - 0
     - 50
   * - V3.M4.AUX.2
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
     - 0
     - 8
   * - LIG.S.4-5
     - 0
     - 0
     - 0
     - 41
     - 0
     - 0
     - 0
     - 37
   * - M1.S.2
     - 0
     - 0
     - 0
     - 38
     - 0
     - 0
     - 0
     - 35

The check fails on the untrimmed layout with 2,800 M4.W.3 markers, two for each plate (its two
96 nm sides), and none are left after the trim:

.. code-block:: text

   SRAM windows (48), markers by rule inside the margin:
     M4.S.5                          4
     M4.W.3                       2800
     V2.M3.AUX.2                    30
     V4.M5.AUX.2                  2810

The trimmed layout still fails. V4.M5.AUX.2 asks that M5's edges be flush with a V4 cut across
the M5 wire, which holds only for a minimum-width wire. The grid's M5 straps are 120 nm wide
with two 24 nm cuts inside each via, so every cut is flagged, 2,810 of them over the SRAMs. The
core grid's own single-cut vias on the wide straps give the same marker in the logic window (8).
This comes from the grid's strap width, not from the plates, and it is open.

The pin windows also give V2.M3.AUX.2 (30) and M4.S.5 (2 after, 4 before) on their logic side.
The V2.M3.AUX.2 markers are the cuts of the grid's M2 to M3 vias on the 90 nm M3 strap at
x = 217.395 um, 1.5 um beside the pin edge of two table SRAMs, the same case as V4 on a wide
M5 strap. The logic window gives V2.M3.AUX.2, M4.S.5 and V3.M4.AUX.2 too, and LIG.S.4-5 and
M1.S.2 inside cells. ``scripts/drc_kit_cells.py`` places every cell of the kit's three cell GDS files once and
runs the deck on them. The kit's cells alone break LIG.S.4-5 (30 cells) and M1.S.2 (27 cells),
among 11 rules in all. In a one-off look, not kept in the repository, every LIG.S.4-5 and M1.S.2 marker of
the logic window (41 and 38 before, 37 and 35 after) lay inside a placed cell whose master breaks
the same rule alone. The script still counts them, because a routed M1 spacing error would come under
the same rule. No stock list is used.

Time
----

The run took 264 s before and 290 s after, of which 48 s went to reading the 260 MB GDS and
writing the 49 clips. A deck run took 6 to 13 s on a window inside an SRAM, 12 to 21 s on a pin
window and 66 to 78 s on the logic window. With three clips at a time the runs used about two
cores on average (554 and 562 s of user time). The kit-cell run took 48 s.

Not checked
-----------

- The whole die. The 49 inner boxes cover 2,862 um2 of the 65,930 um2 die, and 2,606 um2 of the
  SRAMs' 19,663 um2, overlaps counted once.
- Markers within 1 um of a window's edge, and rules that look further than 1 um (such as the
  30 um latch-up rule), which can still see the cut inside the margin. No such rule fired.
- The cluster, whose windows this script does not draw.
- The flow's full-die ``make drc`` and the sign-off's drc check, which keeps its own list of
  rules that stock blocks break. Whether V4.M5.AUX.2 is on that list was not checked.
