# Balsam-LDPC

Balsam-LDPC is the NR downlink LDPC encoder and rate-matching cluster of a base-station
baseband accelerator, in ASAP7 at 1.4 GHz. It takes transport blocks that arrive segmented, with
their CRC, on a 256-bit AXI4-Stream input, encodes every code block with base graph 1 or 2,
rate matches and interleaves it, concatenates, scrambles and maps each codeword, and drives two
512-bit symbol streams of 16 symbols per cycle. One partition (`balsam_part`, 16 SRAMs) is
placed four times around a spine that holds the top (`balsam_cluster`).

![routed partition](runs/images/balsam_part_routed_placement.png)

The design is **not signed off**, and release 1.0 is not tagged. Both levels route to GDS with
no router violation. A `make signoff` from a clean checkout at 6a35e55 rebuilt the landed layouts
exactly and ran the partition's whole sign-off to the end in 3 h 42 min: every group passed but
slack, electrical and record (and ir, only for a pending row that its passing drop made stale),
with DRC, LVS, static drop (0.81% and 0.84% against 1.0%), mutants and gate-level simulation
passing on the whole partition. The cluster's whole run would have ended past the working day;
its slack and electrical groups, run alone, meet every timing check (setup +5.9 ps, hold +4.7 ps) and leave 20 pins over the slew limit, the worst on control-input port nets, and its IR group still loads each partition on its centre line (15.5%), so the top grid's drop is judged by our own check, `make ir-top` (`runs/signoff_6a35e55.rst`). Since that commit the partition's routed ECO holds
the scan outputs to their functional budget and repairs to a tighter slew limit, and the
cluster's grid draws M6 and M7 twice as dense with one more row of bumps for each rail
(`runs/balsam_part_grid_ports.rst`, `runs/balsam_cluster_ir_top.rst`). The misses left stand in
`signoff/pending` with their figures: two SRAM read endpoints and a 0.1 ps shift hold miss of
the partition, slew on long control-port nets of the cluster, the cluster's DRC and levels,
not yet run on the current layouts, and flat timing across both levels, not yet derived again. The views for chip integration are built by `make handoff`
and described in `doc/integration.rst`.

The RTL is frozen at commit 5f5a6ad (`runs/rtl_freeze.rst`). Later RTL changes need a reason from
a report, a review or a failing test. The partition outline at the freeze is a 253.80 x 255.42 um
core in a 255.96 x 257.58 um die, from 58% utilization of the synthesized cells and SRAMs
(derived in `doc/plan.rst`, Floorplan).

## Targets

Each row names the run and layout that its figures come from.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and 20 ps uncertainty | 714 ps, WNS >= 0 | partition: -7.4 ps on two SRAM read endpoints and `scan_out[3]` 28.7 ps over its 100 ps func budget in the whole run of the landed layout at 6a35e55; the current flow (part-eco-bounds) meets every chain output and leaves the two SRAM reads at -7.3 ps; -49.1 ps on the router's extraction against the freeze budgets; cluster: met, +5.9 ps, with the partitions' minimum period +0.6 ps from the landed partition's views (6a35e55) | `runs/signoff_6a35e55.rst`, `runs/balsam_part_grid_ports.rst` |
| hold at SS and FF, 8 ps uncertainty | met | partition: met in func and shift at every corner, +1.0 ps (whole run at 6a35e55); the current flow misses shift hold at FF by 0.1 ps on two endpoints from `ctl_wdata[30]` (part-eco-bounds); cluster: met in func and shift, +4.7 ps at FF (6a35e55) | `runs/signoff_6a35e55.rst`, `runs/balsam_part_grid_ports.rst` |
| slew at SS, FF and TT | at most 0.32 ns | partition: 3 pins over at 6a35e55 (worst 0.345 ns, the scan enable's tree), none in the current flow (part-eco-bounds); cluster: 20 pins over at SS, worst 0.411 ns, the first buffers of control inputs 265 um from their pins (6a35e55) | `runs/signoff_6a35e55.rst`, `runs/balsam_part_grid_ports.rst`, `runs/balsam_cluster_eco.rst` |
| routing | no router violation | 0 at both levels, no antenna violation; sign-off DRC passes on the whole partition GDS at 6a35e55 (0 beyond the stock blocks' markers); the cluster's DRC not run since the partition trims its SRAM supply vias | `runs/signoff_6a35e55.rst`, `runs/balsam_part_route.rst`, `runs/balsam_cluster_route.rst` |
| encode time, base graph 1, Z = 384 | at most 128 cycles | 108 cycles (`FIGURE encode_cycles`) | bench `workload` |
| symbols per output | at least 16 per cycle | 16.000 (`FIGURE symbols_per_cycle`) | bench `workload`; `runs/workload_rate.rst` |
| testbench runs | all pass | 8 of 8 pass at both levels at 629f32a, 67 s together in the partition's run and 49 s in the cluster's on a shared machine (`table` alone 24 to 32 s); the partition's idle bench, an extra bench for mutants and coverage, passes in 0.26 s | sign-off bench group; `runs/test_gaps.rst` |
| coverage | 90% of lines and branches | partition 99.55% of lines, 99.14% of branches; cluster 99.23% of lines, 99.02% of branches, at 3be08b7 | sign-off coverage group; `runs/test_gaps.rst` |
| mutants | as the sign-off command requires | pass at both levels: partition 28 of 30 and 20 of 20 in control logic in the whole run at 6a35e55, cluster 29 of 30 and 17 of 20 at 9b31ae7; no survivor open | `runs/signoff_6a35e55.rst`, `runs/mutants.rst` |
| equivalence of the netlist with the RTL | proved | partition: synthesized and routed netlists proved in the sign-off run; both routed netlists proved by the equivalence checker in the landing checks | sign-off equiv group; `runs/landing_checks.rst` |
| partition utilization | 58% | 57.6% synthesized (17,707 um2 of cells, 19,663 um2 of SRAM over 64,826 um2), 64% routed | `doc/plan.rst` |
| SLVT share | at most 25% of cells | partition 2,553 of 137,568 cells (1.9%) after the routed ECO; cluster none | routed partition netlist at aedd4a1 |
| static IR drop | 1.0% partition, 2.0% top | partition: 0.81% (VDD) and 0.84% (VSS) in the whole run of the landed layout at 6a35e55; top: `make ir-top`, which stands in for the sign-off check, reads 1.76% and 1.73% with the grid and bumps of the current flow (cluster-grid) and 4.94% and 4.26% with the grid before; the sign-off check, which loads each partition on its centre line, reads 15.5% and 15.1% on the landed cluster of 6a35e55 | `runs/signoff_6a35e55.rst`, `runs/balsam_cluster_ir_top.rst` |
| clock insertion | partition-facing registers in step with the partitions | trunk 260 ps, partitions' registers 634 ps, facing registers 646 ps, port registers within 11.4 ps of the mean (limit 35.7), at 2edc3b5 | `runs/balsam_cluster_clock_tree.rst` |
| channel between partitions | at most 10 um | 8.1 um | cluster floorplan |
| planned size | about 72,000 cells per partition, 35,000 top | 113,192 cells per partition, 97,245 in the top | `runs/balsam_part_size.rst`, `runs/balsam_part_route.rst` |
| bus latency | two register hops each way, equal for all partitions | two hops on every loaded bit of all eight buses | `make bus-latency` on the sign-off netlists of 5f5a6ad and on the final netlists of b34eb5c |
| flat timing across both levels | meets the bus plan's budgets | on the layouts of b34eb5c with the router's extraction, against the bus budgets derived from them: the outside meets every budget in func and shift at SS and FF; the inside, on a partition not yet built with them, is over by up to 7.5 ps at SS and 18.7 ps short of one minimum at FF; setup inside the top -4.0 ps at SS, hold +3.2 ps at FF | `doc/bus_plan.rst`, `runs/bus_plan.rst` |
| scan | 16 chains per partition, 8 in the top | 16 chains of 1,619 to 1,620 flops; 7 of 6,064 to 6,065 and one of 95 on `clk_ctl`; every chain shifts in simulation | `make scan-sim` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common` (wrappers and shared modules), `part` (the partition), `top` (the cluster) |
| `tb/` | the self-checking top-level testbench and the SRAM models it uses |
| `tests/cases/` | the testbench's run definitions; expected data is generated from them at build time |
| `tests/unit/` | unit testbenches of the RTL's larger units |
| `model/` | the reference model, the schedule generator and their tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts for each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions for the sign-off command, written by `designs/make_designs.py` |
| `doc/` | the plan (specification), the interface, the design review, the integration notes |
| `runs/` | the runs table and the records of runs that decided something |

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3.11 with `py3gpp` and `pytest`, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make check` | the landing checks: model tests, table generator, lint, unit testbenches, the testbench, coverage and mutants at both levels through the sign-off command, both levels' flows to GDS with a clean router DRC report and route setup and hold slack held to the figures of their rows in `signoff/pending`, the scan shift and four-state checks, the early sign-off runs, the floorplan check and the equivalence proof of each level's last netlist. It ends with a line `N passed, N failed` |
| `make model-test` | the reference model's tests |
| `make vectors` | expected data for the testbench from `tests/cases` |
| `make <level>-groute`, `-route`, `-final` | a level's flow to global route, detailed route, or the final GDS |
| `make signoff` | both levels to GDS from the checkout, the sign-off command on each, then the project's own checks (outside the landing checks) |
| `make targets` | bus latency, threshold share, IR share and flat timing across both levels |
| `make handoff` | each level's views for chip integration (GDS, LEF, timing models by mode and corner, netlists with and without supplies, SPEF by corner, SDC by mode) from its final database, their checks and a manifest, under `build/handoff/`; `LAYOUT_BUILD=DIR` reads the layouts of another build instead of building them (`doc/integration.rst`) |
| `make ir-top` | the static drop of the top grid with each partition's power drawn through taps along its own M5 straps, spread by its power map; it stands in for the sign-off check, which loads a hardened block at the middle of its pins (`runs/balsam_cluster_ir_top.rst`); inputs are named by the `IR_TOP_*` variables, and it fails over 2.0% on either rail |
| `make drc-windows` | the flow's KLayout deck on 10 um windows over every SRAM of the partition's final GDS and one in the logic; judges M4.W.3 and prints every rule's count |

The test command is `make check`. The last trial in a fresh clone on 8 threads, at 7a4dca3,
passed its 33 steps in 48 minutes while other runs shared the machine, and an earlier one took
38 minutes on an idle machine, above the 30 minutes aimed at. The testbench with coverage and
mutants took 19 minutes at each level in that trial, beside both flows (`runs/landing_checks.rst`).
