Partition grid, port budgets and routing at the inner corners
==============================================================

These runs started from the partition's layout of b34eb5c (the routed ECO of aedd4a1, rebuilt
on a new machine with the same figures: route -22.8 ps, TNS -0.42 ns, hold +1.0 ps). None of
them ended in a layout that routed clean with all the fixes below, so the landed flow keeps the
inputs of b34eb5c and its layout, and the sign-off constraints take the derived port budgets.
Every flow run used 8 threads unless the table says otherwise, and the RTL is unchanged.

What the reports showed
-----------------------

Sign-off slack at SS in func on the b34eb5c layout failed on 106 endpoints. Timing the worst of
each kind with the sign-off's own inputs split them into three causes:

- ``dsp_valid``, ``ret_ready`` and ``fto_ready`` into the enables of inferred clock gates of the
  port stations. A gate is clocked about 100 ps before the register that the port budget counts
  from (the gate at 275 ps, the reference register at 375 ps), so an input with a 450 ps budget
  had 90 ps from the pin to the gate's enable::

      825.1   input external delay (reference 375.1 + 450)
      947.7   clockgate$_23/ENA
      915.3   data required time
      -32.4   slack (VIOLATED)

- ``fti_data`` and ``dsp_data`` into the station registers, whose clock arrives behind a gate
  about 60 ps before the reference, with hold buffers on the input (85 ps on ``fti_data[107]``).
- Two SRAM read paths, ``u_bank1.u_sram0`` into ``u_rate_matcher.u_fetch.b_words`` (-19.9 ps),
  where the read data pin drives 56 fF of wire and an AOI221 input 217 ps away.

The static drop (1.72% on VDD, 1.69% on VSS against 1.0%, reproduced by a run of ir alone on
this machine) peaked at a clock leaf buffer at (130.25, 254.07) um. That point is at the top of
the pin channel between ``u_bank2.u_sram1`` and ``u_bank3.u_sram1``. The regular M3 strap pair
under x 131.0 um lies inside the SRAM's 1 um halo and is cut over the SRAM's height, so the rails
on that side of the channel were fed from the pair at x 120.2 um, 10 um away. Of the 90
instances over 1%, 84 lay in such channels, near their ends.

Fixes
-----

- **SRAM supply vias.** The grid joins each M5 strap to an SRAM's 96 nm M4 stripe with a via
  whose M4 plate covers the crossing. The SRAMs have no layout, so the 96 nm plate stands alone
  and breaks M4.W.3. A grid step (``flow/balsam_part/post_pdn.tcl``) trims all 9,533 plates to
  72 nm. The DRC windows over the SRAMs (``runs/balsam_part_drc_windows.rst``) went from 2,800
  M4.W.3 markers to none.
- **Channel straps.** Every pin channel of up to 20 um gets an M3 pair under each M5 strap that
  clears both halos (six pairs), so no rail in a channel is more than about 5 um from a strap.
- **Port budgets.** The budgets of ``doc/bus_plan.rst`` (by range of pins, derived from the
  b34eb5c layouts) replace the freeze's 450 ps in the flow and sign-off constraints.
- **Control inputs in shift.** The flow takes the control inputs' earliest arrival 10 ps before
  its reference, since with both corners loaded it read their shift hold 3 ps better than
  sign-off does.
- **Inner corners.** With the new budgets, timing repair legalized 97 buffers into the 10 x 20 um
  beside the inner corner of the south-west pair, under its soft blockage, and detailed routing
  ended with 82 violations there. The rows are now cut out of both corner boxes. The router then
  left 3 violations on wires turning round the same corner, and the routed stage gives the nets
  it names new guides and routes them again before extraction.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (ps, ns)
     - route (ps, ns)
     - hold (ps)
     - router DRC
   * - b34eb5c
     - none (rebuilt)
     - -185.3, -41.3
     - -22.8, -0.42
     - +1.0
     - 0
   * - part-trim (6 threads)
     - via trim, control inputs
     - -197.9, -47.3
     - -16.8, -0.37
     - +1.5
     - 0
   * - part-ungated (6 threads)
     - as above, no clock gates at the three port stations
     - -244.9, -119.2
     - stopped: 77 shorts
     -
     - failed
   * - part-straps (5 threads)
     - via trim, control inputs, channel straps
     - -245.4, -63.9
     - -49.1, -1.40
     - +10.1
     - 0
   * - part-budgets
     - as above, derived port budgets
     - -165.3, -19.2
     - stopped: 82 violations at the inner corner
     -
     - failed
   * - part-corners
     - as above, rows cut out of the inner corners
     - -216.0, -44.8
     - stopped: 3 violations at the same corner
     -
     - failed
   * - part-reroute
     - as above, violating nets given new guides and routed again (two rounds)
     - -216.0, -44.8
     - stopped: 2 violations left
     -
     - failed

Ungating the port stations was not kept. The station's multiplexers filled the feedthrough
strip, which is 5.4 um wide, and the run with only ``u_dsp_port`` and ``u_ret_port`` ungated
read -535.1 ps at global route and was stopped. The worst endpoints of part-straps at route were
``dsp_valid`` into clock gates on the freeze's budget, which the derived budgets address. A hard
placement blockage over the corners was tried first and stopped in detailed placement, since
99 fixed end caps lay under it.

What was kept
-------------

The landed flow is that of b34eb5c, and its layout the same. The grid step that trims the via
plates, the channel straps, the control inputs' earlier arrival and the corner cut were taken
out again, because no layout with them and the derived budgets has routed clean yet, and the
landing checks route the partition. The routed stage keeps its second pass over nets that the
router leaves in violation, which does nothing on a clean route. The flow constraints keep the
freeze's 450 ps budgets, and the sign-off constraints the derived ones, so the flow repairs the
bus inputs against a budget that is tighter than sign-off's for most pins and looser for a few.

Sign-off on the landed layout
-----------------------------

Slack and electrical at 7a4dca3 (the layout of b34eb5c with the derived budgets in the
sign-off constraints), func at SS::

    -0.019895  u_rate_matcher.u_fetch.b_words[64]$_DFF_P_/D   from u_bank1.u_sram0.u_ram/rd_out[64]
    -0.005608  u_rate_matcher.u_fetch.b_words[100]$_DFF_P_/D  from u_bank1.u_sram0.u_ram/rd_out[100]
     0.005368  u_ft_station.u_skid.skid_data[13]$_DFFE_PP_/D  from fti_data[13]

.. list-table::
   :header-rows: 1

   * - figure
     - freeze budgets (b34eb5c)
     - derived budgets (7a4dca3)
   * - setup at SS, func
     - -32.4 ps, 106 endpoints
     - -19.9 ps, 2 endpoints
   * - worst bus input at SS, func
     - -32.4 ps
     - +5.4 ps
   * - hold at FF, func
     - met
     - met (worst +7.2 ps)

Via trim and margins (30a713f)
------------------------------

Three more attempts at the derived budgets in the flow, and one layout that keeps the freeze's
budgets in the flow, were run on 8 threads. A flow run on 8 threads gave exactly the figures of
the same inputs on 6 threads (part-trim), so the results below repeat at any thread count that
we tried.

.. list-table::
   :header-rows: 1

   * - run
     - change from ee66c20
     - global route (ps)
     - route (ps, ns)
     - hold (ps)
     - router DRC
   * - part-trim8
     - via trim, control inputs 10 ps early
     - -197.9
     - -16.8, -0.37
     - +1.5
     - 0
   * - part-corner15
     - derived budgets, via trim, channel straps, control inputs, corner cut widened to 15 um
     - -210.6
     - stopped: 61 violations at (46-50, 87-94) um
     -
     - failed
   * - part-budgets2
     - derived budgets, via trim, control inputs; no straps, no corner cut
     - -253.5
     - stopped: 141 violations at (45-55, 85-95) um
     -
     - failed
   * - part-eco-margins
     - as part-trim8, and the routed ECO aims 10 ps past zero and repairs to a 305 ps slew
     - -197.9
     - -16.8, -0.37
     - +1.5
     - 0

Every run with the derived budgets in the flow, with or without straps and with the corner cut
10 or 15 um wide, jammed the same inner corner of the south-west pair. The violations lie on
the SRAM's own corner, outside the cut rows, so they come from wires turning round the macro
rather than from cells beside it. Repair had filled the corner with setup buffers on lane and
schedule nets (``u_encoder.g_lane[*]``, ``u_sched_seq.z_mask``), not with hold buffers. We
stop this line here: three different attempts failed at one place.

The landed flow is part-eco-margins. Its ECO found 38 pins over the tighter slew limit and
repaired 23 nets, and otherwise gained little. Sign-off slack and electrical on part-trim8,
with the derived budgets in the sign-off constraints:

::

    fail setup/func/SS: -0.022325 ns, fti_data[13] to u_ft_station.u_skid.main_data[13]$_DFFE_PP_/D;
         19 of 55036 endpoints miss, by 0.1197 ns in all
    fail hold/shift/FF: -0.001041 ns, ctl_wdata[31] to u_ctl_slave.access_wdata[31]$_DFFE_PP_/D;
         1 of 55034 endpoints miss
    fail slew/func/SS: 4 pins over; worst _135152_/B2 0.3248 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - ee66c20 (layout of b34eb5c)
     - part-trim8
   * - setup at SS, func
     - -19.9 ps, 2 endpoints (SRAM read into the rate matcher)
     - -22.3 ps, 19 endpoints (bus inputs into the station registers)
   * - hold at FF, shift
     - -3.1 ps, 11 endpoints
     - -1.0 ps, 1 endpoint
   * - pins over the slew limit at SS
     - 1 (0.3211 ns)
     - 4 (worst 0.3248 ns)

The SRAM read path met on part-trim8. Its misses are all bus inputs into the station registers
of ``u_ft_station`` and ``u_dsp_port``. In the worst path the pin-to-register logic takes 164 ps,
but the register's clock leaves its inferred clock gate 63 ps before the reference register
that the budget counts from, so the station loses that much of its budget. A repair of these
paths lies in the partition's clock tree, not in the flow's margins: the routed ECO read the
same paths short with and without a 10 ps margin.

Whole run on part-eco-margins (30a713f)
---------------------------------------

A whole sign-off run (three jobs) on part-eco-margins judged these groups before the session
ended, with drc, ir, routing, gate-level simulation, mutants and the record still running::

    PASS  size, placement, structure, design, grid, equiv, lvs, crossings, coverage, bench, rtl,
          macros, power, parasitics, corners
    FAIL  electrical   13 of 14 items passed (only the pending row of the old slew miss failed)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.022639 ns, fti_data[13] to u_ft_station.u_skid.skid_data[13]$_DFFE_PP_/D;
                 15 of 55036 endpoints miss

Its timing sessions read, with the derived budgets:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - pins over the slew limit
   * - func, SS
     - -22.6 ps (``fti_data[13]`` into ``u_ft_station``)
     - +14.4 ps
     - 0
   * - func, TT
     - +55.5 ps
     - +12.1 ps
     - 0
   * - func, FF
     - +90.9 ps
     - +9.1 ps
     - 0
   * - shift, SS, TT and FF
     - met (+4.26 ns and more)
     - +14.4, +7.5 and +0.7 ps (``ctl_wdata[31]`` at FF)
     - 0

The ECO's tighter slew limit cleared every slew miss, and the control inputs' earlier arrival
in the flow cleared the shift hold misses, if by only 0.7 ps. The bus inputs into the station
registers are the one timing class left.

Channel straps, static drop
---------------------------

Power and ir on the layout of part-straps (via trim, control inputs, channel straps; the freeze's
budgets in the flow), with the derived budgets in the sign-off constraints::

    PASS  power        3 of 3 items passed
    drop/VDD: 0.81243 % (at most 1), 5.69 mV at clkbuf_7_3__f_clk_core (148.338, 53.19)
    drop/VSS: 0.83557 % (at most 1), 5.85 mV at clkbuf_leaf_31_clk_core (103.248, 83.7)
    figures: power_mw=171.25

.. list-table::
   :header-rows: 1

   * - rail
     - b34eb5c (one M3 pair a channel)
     - part-straps (six more pairs)
   * - ``VDD``
     - 1.72%, at the top of a pin channel
     - 0.81%, at a clock buffer at (148.3, 53.2) um
   * - ``VSS``
     - 1.69%
     - 0.84%

The six strap pairs halve the drop. The run's only failing item was the pending row of the old
drop.

Channel straps on the landed flow (ce8b0f0)
------------------------------------------

part-straps2 is the flow of 30a713f with the channel straps (``flow/balsam_part/pdn.tcl`` of
b172bf7), on 8 threads. It followed part-straps exactly to global route (-245.4 ps) and routed
clean at -49.1 ps, TNS -1.40 ns, hold +4.6 ps on the freeze's budgets. Sign-off slack and
electrical with the derived budgets:

::

    fail setup/func/SS: -0.007351 ns, u_bank1.u_sram0.u_ram/rd_out[117] to
         u_rate_matcher.u_fetch.b_words[117]$_DFF_P_/D; 2 of 55036 endpoints miss
    fail output_setup/func/SS: -0.028676 ns, u_encoder.g_lane[0].u_shift_lane.acc_n[47]$_DFFE_PP_/QN
         to scan_out[3]; 1 of 311 endpoints miss
    fail slew/func/SS: 3 pins over; worst load_slew45273/A 0.3449 ns, clockgate$_58/SE 0.3448 ns

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco-margins (30a713f)
     - part-straps2 (ce8b0f0)
   * - setup at SS, func
     - -22.6 ps, 15 bus inputs
     - -7.4 ps, 2 SRAM read endpoints
   * - scan output in func (100 ps budget)
     - met
     - -28.7 ps at ``scan_out[3]``
   * - hold, worst corner
     - +0.7 ps (shift, FF)
     - +1.0 ps (shift, FF)
   * - pins over the slew limit at SS
     - 0
     - 3, on the scan enable's tree
   * - static drop
     - 1.72% and 1.69% (grid of b34eb5c)
     - 0.81% and 0.84% (measured on part-straps, same grid and placement)

We land part-straps2: it meets the partition's share of the drop, and its timing misses are
smaller than the bus-input class it replaces. The scan output path and the scan enable's slew
are new and are listed in ``signoff/pending``.

Open
----

- The station registers of the bus ports are clocked about 60 ps before the reference register
  through their inferred clock gates, which costs the bus inputs their margin. The partition's
  clock tree is still the stock one.
- The landed layout's own drop was not measured; part-straps, with the same grid and
  placement, read 0.81% and 0.84%.
- Every layout with the derived budgets in the flow jams the inner corner of the south-west
  pair, so the flow keeps the freeze's budgets.

Bounds for the routed ECO (part-scanout-flow, part-eco-bounds)
--------------------------------------------------------------

Three sign-off misses of the landed partition have causes that the routed ECO can reach:

- ``scan_out[3]`` -28.7 ps against its 100 ps functional budget. The flow times the chain
  outputs as shift paths (450 ps over 14 core periods), so nothing held them to the functional
  bound. With that bound, the router's extraction of the landed layout (the clean-checkout
  rebuild of 6a35e55) reads ``scan_out[3]`` at -98.8 ps and ``scan_out[2]`` at -2.0 ps: a lane
  register drives the port across the partition through three buffers and a weak port buffer
  (``HB1xp67``, 133 ps).
- Three pins over the slew limit on the scan enable's tree, which the router's extraction read
  under the ECO's 305 ps limit; an own timing session on the same layout reads
  ``load_slew45273/A`` at 353 ps.
- Two SRAM read endpoints at -7.4 ps, which the router's extraction reads at +2.0 ps.

part-scanout-flow put the functional bound on the chain outputs into the flow's constraints
(single cycle, 100 ps). Placement then changed, and the router ended with 26 violations
(end-of-line keep-out on M4) at (49.7, 88.8) um, the same south-west inner SRAM corner where the
three derived-budget attempts jammed; extraction refused the layout (33 faults) and the run
stopped. Not kept.

part-eco-bounds leaves placement and route as they were and gives the bound to the routed ECO
alone: ``constraints/balsam_part.eco.sdc``, read after the flow's constraints when
``ECO_SDC_FILE`` is set, takes the chain outputs out of their multicycle and gives them the
functional 100 ps. The ECO also aims 20 ps past zero (was 10) and repairs to a 285 ps slew (was
305). The flow was run whole (6 threads) and is the landed one up to detailed route.

.. list-table::
   :header-rows: 1

   * - figure (router's extraction, own timing session at SS with the flow and ECO constraints)
     - landed (6a35e55 rebuilt)
     - part-eco-bounds
   * - route WNS, TNS, hold
     - -49.1 ps, -1.40 ns, +4.6 ps
     - -49.1 ps, -1.40 ns, +4.5 ps
   * - worst chain output
     - ``scan_out[3]`` -98.8 ps
     - ``scan_out[6]`` +47.2 ps (``scan_out[3]`` +75.3 ps, its cells now SLVT)
   * - pins over the 320 ps slew limit
     - 2 (``load_slew45273/A`` 353 ps, ``clockgate$_58/SE`` 353 ps)
     - none
   * - worst SRAM read into the rate matcher's fetch register
     - +2.0 ps (``b_words[88]``)
     - +2.4 ps (``b_words[1]``)
   * - router DRC
     - 0
     - 0

The SRAM read paths did not move: the ECO's rounds ended short of the 20 ps target. On
``b_words[1]`` the SRAM's ``rd_out[1]`` (240 ps after the clock, with the 10% derate of the
typical-only view) drives five loads over about 236 um of unbuffered wire, from the north row's
west end (32.8, 170.6) um to the fetch register at (144.0, 45.4) um, and the first gate takes
357 ps. A buffer at the SRAM's read pins is the next attempt; it is not written. No sign-off
run has read part-eco-bounds yet.

Sign-off of part-eco-bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/balsam_part.toml -j 2 --only slack,electrical`` on part-eco-bounds (41
min)::

    FAIL  electrical   13 of 14 items passed, 2480 s
            fail pending/*: nothing fails under the pending row balsam_part:electrical: remove the row
    OPEN  slack        34 of 36 items passed, 2485 s
            fail setup/func/SS: -0.00729 ns (at least 0), u_bank1.u_sram0.u_ram/rd_out[117] to
                 u_rate_matcher.u_fetch.b_words[117]$_DFF_P_/D; 2 of 55036 endpoints miss
            fail hold/shift/FF: -0.000127 ns (at least 0), ctl_wdata[30] to
                 u_ctl_slave.access_wdata[30]$_DFFE_PP_/D; 2 of 55034 endpoints miss

Every pin now meets the slew limit in every mode and corner, and every chain output meets its
functional budget (``output_setup/func/SS`` passes). The two SRAM read endpoints stay at -7.3
ps. A new miss of 0.1 ps is shift-mode hold at the fast corner from ``ctl_wdata[30]`` (2
endpoints); the landed layout read that check at +1.0 ps.

In an own session at the fast corner alone, with the flow's constraints (control inputs 10 ps
before the reference), this path reads -8.6 ps on part-eco-bounds, yet the routed ECO, whose
session holds the slow and the fast corner, reported no hold miss below +4.5 ps and left it.
Two runs gave the ECO the control inputs' hold against an earlier arrival in
``balsam_part.eco.sdc``, 20 ps (part-eco-ctl20) and 40 ps (part-eco-ctl40) before the reference:
both ECOs made exactly the same rounds and figures as part-eco-bounds, so the bound never
reached the repair. The likely cause is the one the sign-off command's notes give for sessions
with several corners: the input's reference arrival is taken at the slow corner while the
capture clock is the fast one's, so the ECO reads these paths far better than a single corner
does. A hold round of its own in a session of the fast corner alone is the next attempt; it is
not written. Neither variant was kept.
