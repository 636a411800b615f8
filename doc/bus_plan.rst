Bus plan
========

The cluster has eight 128-bit buses between the spine and the partitions: a dispatch bus to each
partition (``dsp_*``) and a return bus from each (``ret_*``). Every bus has exactly two register
hops between the top's port register and the partition's port register, so the near and far
partitions see the same latency. The middle station is a spine station in the top for the near
pair's dispatch and the far pair's return, and the ``ft_station`` of the partner partition
otherwise. A bus that passes a partner enters it on ``fti_*`` and leaves it on ``fto_*``. Each
station is a skid buffer that registers data, valid, last and ready.

We measured the plan on the routed layouts of both levels built at b34eb5c, with the router's
extraction (not the sign-off extraction). The figures below are written by
``scripts/bus_plan.py`` from those layouts and from flat timing of the same run.

Stations, wire and hops
-----------------------

.. include:: bus_plan_figures.inc
   :end-before: Budgets in func

Notes on the layout
-------------------

- The spine stations sit beside the top's port registers, at the south end of the spine for
  dispatch and at the north end for return. So the near hops in the top are short (about 20 to
  45 um), and the long wire of a near dispatch bus is its second hop, up the spine edge and into
  the partition.
- The partition's port registers are not at the edge. ``u_dsp_port`` stands at x 142 to 156 um,
  about 100 um west of the ``dsp_*`` pins, so the wire from a ``dsp_*`` pin to its register is
  194 um at the median and 284 um at most. The plan had allowed about 50 um. ``u_ret_port`` is
  near the edge (30 um median from register to pin).
- The feedthrough station is in the east strip (x 250 to 254 um, y 97 to 157 um). The wire from
  an ``fti_*`` pin to the station is 94 um at the median, and from the station to an ``fto_*``
  pin 91 um.
- Between partitions the top routes each far-hop bit up the spine edge, with its repeaters at
  x 259 to 262 um (west pair) and 349 to 352 um (east pair). M7 carries 6% to 25% of the wire of
  the hops that cross a partition edge, and M6 up to 10%.
- The top's router takes some bus wires over the partitions, which the plan keeps free of the
  top's signals. Of the traced segments of the top, 295 run more than 5 um inside a partition
  outline, 10.4 mm in all and up to 110 um on one bit of ``ret0``'s first hop. Most bits have
  none (the median is zero on every hop but two, 6 and 16 um).
- The hop delays are those of the worst register-to-register path into the data inputs of the
  receiving group. On the short hops in the top that path is the station's select and enable,
  not the wire.

Bus latency
-----------

``make bus-latency TARGET_SOURCE=route ROUTE_BUILD=...`` traces every bit of the eight buses
through the final netlists of both levels at b34eb5c. Every loaded bit has exactly two register
hops through its planned station, and every ready bit too. The one unloaded bit is ``dsp_last``,
which the packer reads only in an assertion.

::

    dispatch 1        130 bits  1 unloaded, 129 at 2 hops  through u_part0/u_ft_station
    return 0          130 bits  130 at 2 hops              through u_part1/u_ft_station
    PASS: every loaded dispatch and return bus bit has 2 register hops (at most 4 allowed) through its planned station

Port budgets
------------

One partition design serves all four copies, two of them mirrored, so each partition port gets
one budget that must hold for every copy. A budget is the delay outside the pin, counted from the
mean clock arrival at the partition's registers, as the partition's constraints give it. For
each bus pin we take two figures at each corner:

- the outside's need, from flat timing of the cluster: the arrival after the mean for an input,
  the period less the required time for an output (maximum), and the earliest arrival or the
  hold requirement (minimum), the worst of the four copies;
- the inside's room, from the partition alone with its own constraints and zero budgets at the
  bus ports: a port's setup slack is the largest maximum budget that the inside leaves, and its
  hold slack, negated, the smallest minimum budget.

The window of a pin is the room less the need, over both corners. The pins of a 128-bit group
are taken in their order along the edge, which is bit order, in blocks of 8. Blocks are joined
into one range while the range keeps a window of at least 10 ps for both the maximum and the
minimum. A block that cannot keep it alone is halved, down to single bits. Ready, valid and last
are ranges of their own.

Each range then gets its budget:

- maximum: the outside's need plus a margin of 10 ps, or half the window where the window is
  under 20 ps, rounded up to a whole ps. The inside gets the rest.
- minimum: the outside's earliest less the same margin, rounded down, but never above zero. A
  positive minimum would take part of the partition's hold check on trust from the top, so we
  keep zero there and the outside's margin grows.
- shift mode keeps the 5 ns maximum of every port and gets the minimum budgets from the shift
  runs by the same rule.
- ``dsp_last`` has no path on either side and keeps the freeze's 450 ps and zero.

The inside is taken from the partition alone, because that is what its own sign-off and flow
judge. Flat timing sees the inside differently in two ways. An output there drives the real wire
of the top instead of the constraints' 5 fF, so the inside of ``ret_*`` and ``fto_*`` is up to
50 ps slower. And the launching clock's early arrival includes the top's part of the tree, so
the inside's hold delay on ``fto_*`` reads about 20 ps less at FF. The flat results below judge
the inside that way too, and show where the two views part.

The budgets of this run are in the tables that follow (ps). Most maximum budgets fall below the
freeze's 450 ps, because the outside needs less than that on most pins. They go above it on some
far-hop pins, up to 482 ps on ``fto_data[71:0]``. The north pair's ``fto_*`` outputs drive the
return bus into the top's register with less hold delay than zero, so ``fto_data`` gets minimum
budgets of -19 to -40 ps, and ``ret_data`` one of -5 ps.

.. include:: bus_plan_figures.inc
   :start-after: the window the range had.

Where the budgets stand
~~~~~~~~~~~~~~~~~~~~~~~

- ``constraints/balsam_part.bus_budgets.func.sdc`` and ``.shift.sdc`` are the generated
  fragments. The same lines stand in the ``BUS PORT BUDGETS`` section of
  ``constraints/balsam_part.func.sdc`` and ``balsam_part.flow.sdc`` (func) and of
  ``balsam_part.shift.sdc`` (shift). They are written into the SDCs rather than sourced, because
  each SDC is copied and read from other folders by synthesis, the flow and the views, and the
  sign-off reads one SDC per mode.
- ``signoff/balsam_part.toml`` holds one port entry per group, with the least maximum and the
  greatest minimum of the group's ranges, so the sign-off check holds every range to at least
  that envelope.
- ``python3 scripts/bus_plan.py --check`` (also ``make bus-plan-check``, and a step of the
  landing checks) fails when an SDC's section, a fragment or the sign-off entries differ from
  the budgets, or when a bus port delay stands outside the section. With ``BUS_RUN`` set it
  derives the budgets again from the tables of that run and compares them too.
- ``make bus-geometry``, ``port-slack``, ``flat-timing`` and then ``bus-plan BUS_RUN=...``, all
  with ``TARGET_SOURCE=route ROUTE_BUILD=...``, derive them again from a new pair of layouts.

Note that the ranges follow this pair of layouts bit by bit, so both levels' next layouts will
move some of them. The budgets are derived again from every new pair of routed layouts until
both levels sign off.

Flat timing against the budgets
-------------------------------

``make flat-timing TARGET_SOURCE=route`` read the final netlists of both levels at b34eb5c, the
router's extraction of each level (one extraction for both corners, not the sign-off
extraction), the cluster's constraints and the partition's new budgets. The layouts were made
with the freeze's budgets of 450 ps and zero, so the inside of the partition is expected to miss
some of the new budgets until the partition is built again with them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (ps)
     - SS, func
     - FF, func
     - SS, shift
     - FF, shift
   * - setup and hold over all paths inside the cluster
     - -4.0, +20.7
     - +89.9, +3.2
     - +8,989.8, +20.7
     - +9,375.9, +3.2
   * - setup and hold across a partition edge
     - +40.8, +36.4
     - +303.8, +20.1
     - +9,326.8, +36.4
     - +9,589.8, +20.1
   * - outside against the bus budgets, least margin, maximum and minimum
     - +0.3 (``u_part3`` ``dsp_data[25]``), +5.7 (``u_part1`` ``fto_data[32]``)
     - +121.3, +10.2 (``u_part3`` ``ret_data[36]``)
     - met (5 ns), +5.7
     - met (5 ns), +10.2
   * - inside against the bus budgets, as flat timing sees it, maximum and minimum
     - -7.5 (``u_part0`` ``fti_data[112]``), +12.4
     - +85.2, -18.7 (``fto_data[78]``, all copies)
     - met, +12.4
     - met, -18.7
   * - other partition pins
     - met
     - met
     - ``ctl_*`` inputs -87 to -129 under the zero minimum
     - ``ctl_*`` inputs -100 to -115 under the zero minimum

The outside meets every new budget in func at both corners. The remaining misses are on the
inside, as expected on a layout that was optimized against the old budgets:

- At SS in func the inside misses its maximum budget at four places, as flat timing sees it:
  ``u_part0`` ``fti_data[112]`` by 7.5 ps, ``u_part2`` ``ret_data[7]`` by 3.9 ps, ``u_part0``
  ``dsp_data[93]`` by 2.5 ps and ``u_part2`` ``fti_data[112]`` by 1.9 ps. The partition alone on
  the router's extraction misses one pin, ``dsp_data[25]`` by 1.0 ps, against 94 pins and
  -35.6 ps with the freeze's budgets. The ``ret_data`` miss is the output load of the top's wire.
- At FF the inside of ``fto_data[79:78]`` gives 21.3 ps less hold delay than the -40 ps budget
  asks, as flat timing sees it. The partition alone gives 4.2 ps more than it asks on the
  router's extraction, and 26.2 ps more in the sign-off command's own FF session. The real path
  across the edge meets hold with 20.1 ps (``u_part1`` feedthrough to ``u_ret_reg0``). So this
  miss is in the split of the clock tree between the two views, not in the hop.
- The shift misses at the control inputs are not on the buses. The shift constraints give every
  port a zero minimum, and the top's control master drives those inputs with less hold delay.
  They were not measured before, because shift mode had not been run flat.
- The -4.0 ps of setup at SS is inside the top (not across an edge), as at aedd4a1.

The sign-off command's own timing sessions of the partition alone (its extraction, run for the
``sdc`` check on the layouts of b34eb5c with these budgets) read -19.9 ps at SS in func on the two
SRAM read endpoints already listed, and +5.4 ps at the worst bus input (``fti_data[13]``), where
the freeze's budgets gave -32.4 ps on 104 bus inputs at aedd4a1. No bus port is negative in
those sessions, in func or shift at SS, TT or FF. The least hold is +10.3 ps (``fti_data[83]``
at FF), and the ``fto_data[78]`` output keeps +26.2 ps of hold at FF against its -40 ps budget.

Open
----

- The sign-off command's ``sdc`` check has not given a verdict on these constraints
  (``runs/bus_plan.rst``).
- The partition has not been built with these budgets. Its flow now optimizes against them, and
  the figures above must be taken again on the new layouts of both levels.
- ``dsp_data[25]`` has no window on this layout (-0.7 ps). Its budget splits the shortfall.
- The dispatch port registers stand about 100 um inside the partition. Placing ``u_dsp_port`` at
  the east edge would give the ``dsp_*`` inputs most of the room they lack.
- Flat timing and the partition alone disagree on the inside of the outputs, by the output load
  of the constraints (5 fF against the top's wire) and by the top's part of the clock tree in
  hold. The budgets follow the partition alone.
- The top's bus wires over the partitions (10.4 mm) are against the plan and are not yet held
  off by the cluster's routing settings.
- None of these figures is from the sign-off extraction, except the sign-off sessions named.
