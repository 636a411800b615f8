Balsam-LDPC integration notes
=============================

The accelerator integrates one hardened block, ``balsam_cluster``. It holds the top logic in a
vertical spine and four placed copies of the partition ``balsam_part`` (``u_part0`` to
``u_part3``), and it carries its own supply mesh up to M9. The port-level behaviour is in the
interface document, and the reasons behind the floorplan, clocks and budgets are in the plan. These
notes give what the integration team needs to place, power, time and test the block.

The design is not signed off. The open items and their figures are listed at the end.

Views
-----

``make handoff`` writes every view of both levels under ``build/handoff/<level>/`` from the
level's final database, checks them, and writes ``build/handoff/manifest.txt``. The partition's
views are shipped as well, because the cluster's timing models and checks are made with them and
because flat timing across both levels reads them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``<level>.gds``
     - the final GDS, whose via cells carry the level's name; the cluster's holds the partition
   * - abstract
     - ``<level>.lef``
     - outline, pins and obstructions
   * - timing models
     - ``func/<level>_slow.lib``, ``func/<level>_fast.lib``, ``shift/...``
     - one model a mode and a corner (see Timing models)
   * - gate netlist
     - ``<level>.v``
     - without tap, filler and decap cells, for timing and simulation
   * - netlist with supplies
     - ``<level>_pg.v``
     - every cell with its ``VDD`` and ``VSS`` pins, for LVS and power analysis; the cluster's
       grid has no supply pins, so its supply ports are added when the netlist is written
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - one extraction a corner
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - each mode's constraints, with budgets resolved and nothing sourced

The corners are SS (0.63 V, 100 C), which times setup and hold, and FF, which times hold. The kit
has one set of extraction rules, so the two SPEF files carry the same RC.

Outline and pins
----------------

The cluster's die is 617.976 x 527.580 um with its origin at the lower left, and its core is inset
by 2.16 um. The spine runs from x 258.120 to 359.856 um. The channel between the south and north
partitions runs from y 259.740 to 267.840 um (8.10 um). The west pair of partitions is placed R0
and the east pair MY, so that every partition's pins face the spine.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span (um)
   * - south, within the spine
     - ``s_axis_*``, ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (408 pins)
     - M5 and M7 in turn
     - x 258.78 to 369.62
   * - north
     - ``m0_axis_*`` west of the spine's middle, ``m1_axis_*`` east of it (1,158 pins)
     - M7
     - x 198.22 to 430.10, up to 60 um over ``u_part1`` and ``u_part3``
   * - west, level with the west channel
     - ``ctl_*``, ``clk_ctl``, ``rst_ctl_n`` (101 pins)
     - M4 and M6 in turn
     - y 260.27 to 267.32

On the south edge the ports run west to east as ``scan_in[39:8]`` and ``scan_out[39:8]`` (the west
partitions' chains), ``s_axis_tdata[127:0]``, the clock, reset and test ports with the top's own
chains ``[7:0]``, ``s_axis_tdata[255:128]`` with the stream controls, and ``scan_in[71:40]`` and
``scan_out[71:40]`` (the east partitions' chains). Each pin is one wire wide and eight wires deep,
on the nearest track of its layer. The exact shapes are in the LEF, which the check below holds to
the GDS.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

- Signals of the cluster route on M2 to M7. Inside the partitions they stop at M5, and over the
  partitions M6 and M7 carry only the supply straps and the symbol outputs near the north edge.
- M8 and M9 carry the supply mesh over the whole die and nothing else.
- The cluster's LEF obstructs every layer over the whole outline, so the accelerator routes no
  wire across the block. Pins are reached from outside the outline on their own layer.

The partition (255.96 x 257.58 um) has all its signal pins on M4 along its spine edge (east in
R0), south to north ``fti_*``, ``dsp_*``, ``ctl_*`` and ``scan_*``, ``ret_*``, ``fto_*``, and its
supply pins are its M5 straps.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The cluster has M1 and M2 rails, M5 straps in the
spine, M6 and M7 straps over the whole die that land on the partitions' M5 supply pins (each
rail's M6 straps every 5.4 um and M7 straps every 10.8 um), and a mesh of M8 and M9 straps
(1.6 um wide at a 10.8 um pitch) that spreads each bump's current.
The cluster's database has no supply pins, so its LEF gives ``VDD`` and ``VSS`` as pins made of
its straps on every layer. The accelerator must join them at the bump sites below, on M9, which
are the sites that the drop figures assume.

The bumps of each rail stand at a 50 um pitch, the two rails in a checkerboard with a row every
25 um: ``VDD`` rows at y 25, 75, ... um with bumps from x 25 um, and ``VSS`` rows at y 50, 100, ...
um with bumps from x 50 um, each a 16 um pad over the M9 straps of its rail. The checkerboard
leaves ``VDD`` 44 um short of the mesh's north edge and ``VSS`` 43 um short of its south edge,
so each rail has one more row there, 5.4 um inside the mesh: ``VDD`` at y 513.76 um (x as the row
at 475 um) and ``VSS`` at y 12.76 um (x as the row at 50 um).
``signoff/balsam_cluster.bumps.toml`` lists the feed points that the sign-off run uses, three on
every M9 strap under a pad, and ``make bump-sources`` writes it from the final layout.

The specification allows 3% static drop per rail. We share it as 1.0% inside a partition and
2.0% in the cluster's own grid, because the two drops add. Both shares are counted from ideal
sources at the bump feed points, so the package and the bumps themselves come on top and belong
to the accelerator. The SRAM power in these figures is the plan's estimate (5 mW for each
256 x 128 and 3 mW for each 256 x 64, 72 mW per partition), so the drop figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - reaches
   * - ``clk_core``
     - south edge
     - 714 ps
     - 10 ns
     - the top's registers and all four partitions
   * - ``clk_ctl``
     - west edge
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns
     - ``ctl_master`` only

Both clocks are propagated in the shipped constraints. ``clk_core`` drives two trees from its
port: a trunk of its own to the four partition clock pins, and the register tree of the top. The
flow delays whichever is earlier until the top's partition-facing registers are in step with the
partitions' registers. On the final layouts of b34eb5c, with the shipped func views, the mean
clock arrival at the top's registers is 577.8 ps at SS and 340.5 ps at FF, ``clk_ctl`` reaches its
registers at 215.3 ps at SS and 128.4 ps at FF, and the trunk reaches the partition clock pins at
204 to 239 ps at SS (early to late, with the 5% derates) and 133 to 158 ps at FF
(``runs/handoff_views.rst``). The accelerator's clock tree must deliver ``clk_core`` to the port
with this insertion in mind. The port budgets below count from the mean arrival at the block's
registers, not from the port.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum width
   * - ``rst_core_n``
     - ``clk_core``, synchronized separately in the top and in each partition
     - four ``clk_core`` and four ``clk_ctl`` cycles
   * - ``rst_ctl_n``
     - ``clk_ctl``, the control port
     - four ``clk_ctl`` cycles

Both are active low and asynchronous at the pin. In func each enters only its two-stage
synchronizers, so the constraints bound the pin's paths by one core period (714 ps, clock latency
ignored) and check no hold on them. In shift ``test_mode`` takes the reset past the synchronizers
to the flops, so the chains control reset, and those paths are timed like any other input. What a
reset of one domain alone does is stated in the interface document.

Constraints and port budgets
----------------------------

The shipped SDC of each mode is the mode's constraints from ``constraints/`` as the timer read
them on the final layout. The source files place every port budget at the mean clock arrival of
the block's registers. In the shipped files this is resolved to a ``-reference_pin`` on the
register clock pin nearest that mean at both corners, so the budgets stay plain numbers and
the file sources nothing. A budget is the time outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - func (ps, max)
     - shift (ps, max)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast`` (in),
       ``s_axis_tready`` (out)
     - 320
     - 5,000
   * - ``m0_axis_*``, ``m1_axis_*`` (out), ``m0_axis_tready``, ``m1_axis_tready`` (in)
     - 285
     - 5,000
   * - ``ctl_*`` on ``clk_ctl``
     - 5,000
     - 5,000
   * - ``scan_in``, ``scan_out`` (``[7]`` on ``clk_ctl``, the rest on ``clk_core``)
     - 100, and false (see below)
     - 5,000
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

Every minimum budget is 0. Input ports are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see
5 fF. The derates are 5% early and late on cells and wires, and the clock uncertainty is 20 ps
for setup and 8 ps for hold.

Exceptions, each with its reason in the source SDC:

- ``clk_ctl`` and ``clk_core`` cross only through the control handshake's two-stage synchronizers,
  with address and data held while the request is high. In func each crossing is bounded by
  714 ps with clock latency ignored and has no hold check. In shift the two clocks run at 10 ns
  and are timed together for setup, and hold between them is cut, because no chain mixes them.
- In func the reset pins are bounded by 714 ps and have no hold check.
- In func the paths from ``scan_in`` and to ``scan_out`` are false. With ``scan_en`` at 0 no flop
  captures a chain input, which the equivalence proofs show, and the chain outputs are read only
  in shift.

The partition's own budgets follow the bus plan: 450 ps outside the partition on every bus port
and on ``ctl_ack`` and ``ctl_rdata`` in func, 100 ps on its scan ports, and 5 ns on every port in
shift. The control request, address and data into a partition are bounded by one core period.

Timing models
~~~~~~~~~~~~~

Each model is written from its own mode's constraints, in a session that loads one corner, from
an SDC without ``set_driving_cell``. With several corners in one session the fast model took the
slow clock-to-output, which hides hold at the level above, and a driving cell on the clock port
is counted into every arc.

A model written with ``scan_en`` left free has timing arcs on ``scan_en``. The cluster's
constraints hold ``scan_en`` at a constant, which then reaches the partitions' ``scan_en`` pins,
and the timer warns that the constant may switch logic inside the model that the model cannot
show. We considered holding the constant to the cluster's own ports instead, but the timer
propagates a constant along the net whatever is set on the partition's pin (a disabled pin and a
logic value in place of case analysis both still warned), and a constant only on the top's own
cells would take a line for each of its 51,850 scan flops and its clock gates. So each model
carries its mode: in func ``scan_en`` and ``test_mode`` are 0 inside the model, in shift both are
1, and neither pin has an arc. The constant from above then meets a pin with nothing to switch,
and both modes load without a warning. The accelerator must load the models of the mode it times.

The cluster's layout itself was placed and timed with the flow's abstract of the partition,
written from the flow's constraints, in which ``scan_en`` is free. The shipped LEF is the same
file as that abstract's.

Scan and test mode
------------------

Every flop is a scan flop except the stages of the reset and request synchronizers. The cluster
has 72 chains: 8 of the top and 16 of each partition, which the cluster's ports reach directly.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - flops
   * - ``[6:0]``
     - top
     - ``clk_core``
     - 6,064 to 6,065 each
   * - ``[7]``
     - top, control logic
     - ``clk_ctl``
     - 95
   * - ``[39:8]``
     - ``u_part0`` and ``u_part1``, 16 each
     - ``clk_core``
     - 1,619 to 1,620 each
   * - ``[71:40]``
     - ``u_part2`` and ``u_part3``, 16 each
     - ``clk_core``
     - 1,619 to 1,620 each

No chain mixes the two clocks. ASAP7's scan flop has only an inverted output, so a chain inverts
between flops, and ``make scan-sim`` shifts a pattern through every chain of both levels. For
shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 10 ns. ``scan_en`` also
enables every clock gate, and ``test_mode`` bypasses the reset synchronizers. In func both are
held at 0. Capture modes and ATPG patterns are not part of this delivery.

Rebuilding the views
--------------------

``make handoff`` builds both levels' views and the manifest. ``LAYOUT_BUILD`` names the build
folder whose final databases are read (default: this checkout's ``build``, in which case the
flows of both levels run first). A level alone is ``make balsam_part-handoff`` or
``make balsam_cluster-handoff``, and the cluster's needs the partition's. Every view is written
from ``<level>/orfs/results/asap7/<level>/base/6_final.odb`` and the final GDS beside it.

The target then checks the views by using them, and fails if any check fails:

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``sdc-func``, ``sdc-shift``
     - the mode's SDC loads on the shipped netlist with no warning and times it
   * - ``spef-slow``, ``spef-fast``
     - the SPEF reads without a warning and every net with a load is annotated
   * - ``lef-gds``
     - the LEF's outline and every pin shape, by name and layer, equal the GDS's; supply pins
       that the GDS draws without pin shapes (the cluster's) equal its drawn straps
   * - ``liberty``
     - every model's pins equal the LEF's and the netlist's, every output has an arc, the two
       corners have the same arcs, and the mode's constant inputs have none
   * - ``netlists``
     - the netlist with supplies holds every cell of the logical netlist under the same master,
       with both supplies tied, and its ports are the LEF's pins
   * - ``link-func``, ``link-shift``
     - the cluster's netlist links with the partition's LEF and models of the mode, every cell has
       a LEF master and a Liberty cell, and the mode's SDC times paths through every copy

Each check writes its verdict to ``build/handoff/<level>/checks/``, and the manifest lists every
view with its size, digest, source database, commit and the checks that used it.

Open items
----------

These are the misses of ``signoff/pending`` and of the README's targets. Every timing figure of
the partition rests on the SRAMs' typical-only views (derated by 10%), and so does flat timing,
so those are estimates. So are the drop figures, which take the plan's SRAM power.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - partition setup at SS, func (estimate)
     - -1.4 ps on 2 endpoints, ``dsp_data[65]`` and ``dsp_data[68]`` into their skid buffer
       registers
     - whole run of a0a970a, ``runs/balsam_part_clock_drop.rst``
   * - cluster slew at SS
     - 23 pins over 0.32 ns, worst 0.406 ns, the first buffers of control inputs whose port nets
       run about 266 um along the west channel
     - sign-off run of a0a970a, ``runs/balsam_part_clock_drop.rst``
   * - partitions' minimum period at SS, func (estimate)
     - 717.2 ps against 714 in the partition views, which are written on the router's extraction
       (8.3% more net capacitance than the sign-off's, on which the partition's worst register
       path reads 710.1 ps); every setup and hold check of the cluster's own paths is met
       (+0.6 ps, hold +8.3 ps)
     - sign-off run of a0a970a, ``runs/balsam_part_clock_drop.rst``
   * - top grid static drop (estimate)
     - 1.74% on ``VDD`` and 1.79% on ``VSS`` against 2.0% on the cluster of a0a970a, the
       partitions' current spread over their M5 straps (``make ir-top``); the sign-off check,
       which loads each partition on its centre line, reads 9.07% and 9.38%
     - ``runs/balsam_cluster_ir_top.rst``
   * - flat timing, func (estimate)
     - the inside of a partition over its derived budget at SS (dsp_data 0.6 ps, fti_data 6.5 ps
       on the layouts of b34eb5c)
     - ``runs/bus_plan.rst``, ``runs/signoff_ee66c20.rst``
   * - whole sign-off runs
     - the partition's whole run of a0a970a ended FAIL only on its stale pending row for the drop,
       with slack open; the cluster's run on the partition's views of a0a970a did not end
       (slack open on the minimum period, electrical open, DRC and mutants not judged), and its levels check is open until the partition has a passing whole run
     - ``runs/signoff.csv``

The hand-off views of this delivery and their checks are recorded in ``runs/handoff_views.rst``.
