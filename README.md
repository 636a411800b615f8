# Balsam-LDPC

Balsam-LDPC is the NR downlink LDPC encoder and rate-matching cluster of a base-station
baseband accelerator, in ASAP7 at 1.4 GHz. It takes transport blocks that arrive segmented, with
their CRC, on a 256-bit AXI4-Stream input, encodes every code block with base graph 1 or 2,
rate matches and interleaves it, concatenates, scrambles and maps each codeword, and drives two
512-bit symbol streams of 16 symbols per cycle. One partition (`balsam_part`, 16 SRAMs) is
placed four times around a spine that holds the top (`balsam_cluster`).

![routed partition](runs/images/balsam_part_repairs_routed.png)

The design is **not signed off**, and release 1.0 is not tagged. Six faults that verification
found in the frozen RTL are repaired, each with a testbench check that failed before and passes
now (`runs/rtl_repairs.rst`): the rate matcher's bit-row starts, the encoder start gate that let
the output rate fall for long blocks and a pausing consumer, the 64QAM gearbox, the staging
buffers that held back single-block packets, and two faults of the control port around a core
reset. Both levels were laid out again from a clean checkout at 88972ed and route with no router
violation. The partition's whole sign-off run on that layout passes 25 groups, DRC, LVS,
electrical, gate-level simulation and mutants among them, and misses setup on 16 SRAM read
endpoints (-53.5 ps), shift hold on `ctl_req` (-8.5 ps), the static drop on VDD (1.10%) and the
clock slew of 23 registers. The cluster's whole run on the same layout meets every setup and hold check of the top (+6.8 ps, hold +2.2 ps at FF) and passes DRC on its whole GDS, LVS, gate-level simulation and mutants. It leaves 16 slew pins on control-input port nets, carries the partitions' minimum period from their own setup miss, and its IR check still loads each partition on its centre line (8.9%), so the top grid's drop is judged by our own check, `make ir-top` (1.74% and 1.83% against 2.0%). The misses stand in `signoff/pending` with their figures and causes. The cluster as synthesized now, with a 12-cycle header decode (14 with I_LBRM) and staging buffers of 20 rows, passes the size check (102,619 cells against 105,000), and its layout has not been redone since. The views for chip
integration are built by `make handoff` and described in `doc/integration.rst`.

The RTL was frozen at commit 5f5a6ad (`runs/rtl_freeze.rst`). Later RTL changes need a reason from
a report, a review or a failing test, and the repairs above are the only ones so far. The
partition outline at the freeze is a 253.80 x 255.42 um core in a 255.96 x 257.58 um die, from
58% utilization of the synthesized cells and SRAMs (derived in `doc/plan.rst`, Floorplan).

## Targets

Each row names the run and layout that its figures come from.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and 20 ps uncertainty | 714 ps, WNS >= 0 | partition: -53.5 ps on 16 SRAM read endpoints (0.247 ns in all) in its whole run of the layout of 88972ed; -47.4 ps on the router's extraction; cluster: every check of the top met (+6.8 ps at SS, whole run of 88972ed), and the partitions' minimum period from their views -38.9 ps, which follows the partition's own miss | `runs/rtl_repairs.rst`, `runs/landing_checks.rst` |
| hold at SS and FF, 8 ps uncertainty | met | partition: met in func; in shift -8.5 ps at FF and -3.6 ps at TT on one endpoint from `ctl_req` (88972ed); cluster: met in func and shift (+2.2 ps at FF, whole run of 88972ed) | `runs/rtl_repairs.rst` |
| slew at SS, FF and TT | at most 0.32 ns | partition: none over (88972ed); cluster: 16 pins over at SS, worst 0.515 ns, the first buffers of control inputs about 265 um from their pins (88972ed) | `runs/rtl_repairs.rst`, `runs/balsam_cluster_eco.rst` |
| routing | no router violation | 0 at both levels, no antenna violation; sign-off DRC on the GDS of 88972ed: partition passes (0 beyond the stock blocks' markers), cluster passes on its whole GDS (668 of 3,339 windows, 0 beyond the stock blocks' markers) | `runs/rtl_repairs.rst`, `runs/landing_checks.rst` |
| encode time, base graph 1, Z = 384 | at most 128 cycles | 108 cycles (`FIGURE encode_cycles`) | bench `workload` |
| symbols per output | at least 16 per cycle | 16.000 in the workload; a beat in every cycle with tready high in the rates run (E = 13,824 and 16,384, 64QAM, m0 ready 97% of cycles); single-block packets 16.000 with and without I_LBRM (a packet every 43 and 41 cycles) | bench `workload`, `rates`, `single_blocks`; `runs/rtl_repairs.rst` |
| testbench runs | all pass | 12 of 12 pass at both levels at 88972ed, 51 s together in the partition's whole run; the partition's idle bench, an extra bench for mutants and coverage, passes | sign-off bench group; `runs/rtl_repairs.rst` |
| coverage | 90% of lines and branches | partition 99.54% of lines, 98.98% of branches; cluster 99.41% of lines, 99.10% of branches, in the whole runs of 88972ed | sign-off coverage group; `runs/rtl_repairs.rst` |
| mutants | as the sign-off command requires | pass at both levels in the whole runs of 88972ed: partition 29 of 30 and 20 of 20 in control logic, one survivor, cluster 29 of 30 and 16 of 20 in control logic, five survivors listed in `runs/rtl_repairs.rst` | `runs/rtl_repairs.rst`, `runs/mutants.rst` |
| equivalence of the netlist with the RTL | proved | synthesized and routed netlists proved in both whole runs of 88972ed; both routed netlists proved by the equivalence checker in the landing checks | sign-off equiv group; `runs/landing_checks.rst` |
| partition utilization | 58% | 57.6% synthesized (17,707 um2 of cells, 19,663 um2 of SRAM over 64,826 um2), 64% routed | `doc/plan.rst` |
| SLVT share | at most 25% of cells | partition 2,553 of 137,568 cells (1.9%) after the routed ECO; cluster none | routed partition netlist at aedd4a1 |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition: 1.10% (VDD, over) and 0.94% (VSS) in its whole run of 88972ed; top: `make ir-top`, which stands in for the sign-off check, reads 1.74% and 1.83% on the cluster of 88972ed, so 2.84% and 2.77% together; the sign-off check, which loads each partition on its centre line, reads 8.85% and 9.37% on that cluster | `runs/rtl_repairs.rst`, `runs/balsam_cluster_ir_top.rst` |
| clock insertion | partition-facing registers in step with the partitions | trunk 260 ps, partitions' registers 634 ps, facing registers 646 ps, port registers within 11.4 ps of the mean (limit 35.7), at 2edc3b5 | `runs/balsam_cluster_clock_tree.rst` |
| channel between partitions | at most 10 um | 8.1 um | cluster floorplan |
| planned size | about 72,000 cells per partition, 35,000 top; sign-off size check at most 105,000 in the top | 114,356 cells per partition, 104,002 in the top (102,619 without buffers and ties) | sign-off size group; `runs/rtl_repairs.rst` for the partition |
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
