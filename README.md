# Balsam-LDPC

Balsam-LDPC is the NR downlink LDPC encoder and rate-matching cluster of a base-station
baseband accelerator, in ASAP7 at 1.4 GHz. It takes transport blocks that arrive segmented, with
their CRC, on a 256-bit AXI4-Stream input, encodes every code block with base graph 1 or 2,
rate matches and interleaves it, concatenates, scrambles and maps each codeword, and drives two
512-bit symbol streams of 16 symbols per cycle. One partition (`balsam_part`, 16 SRAMs) is
placed four times around a spine that holds the top (`balsam_cluster`).

![routed partition](runs/images/balsam_part_leaf_buffers_routed.png)

The design is **not signed off**, and release 1.0 is not tagged. Since the RTL freeze, faults
that verification found have been repaired, each with a testbench check that failed before and
passes now (`runs/rtl_repairs.rst`, `runs/single_block_rates.rst`). The latest shortened the
header decode to 12 cycles (14 with I_LBRM) and cut the staging buffers to 20 rows, so
single-block packets keep 16 symbols per cycle on each output after their start-up, for any rv,
and the top passes its size check again (102,619 cells against 105,000).

Both levels were laid out again at commit a0a970a, with the partition's clock leaf buffers
centred under its M3 pairs, and route with no router violation. The partition's whole sign-off
run passes its static drop (0.61% on VDD and 0.59% on VSS against its 1.0% share), clocks, DRC,
LVS and every hold check, and misses setup by 1.4 ps on two `dsp_data` inputs into their skid
registers. The cluster on the partition's views routes at +6.7 ps. Its sign-off run meets every
setup and hold check of its own paths (+0.6 ps at SS, hold +8.3 ps at FF) and passes LVS,
routing, clocks, power, bench, coverage, equivalence and gate-level simulation. It misses the partitions' minimum
period from their views, 717.2 ps against the 714 ps clock (the views are written on the
router's extraction, which gives the partition 8.3% more net capacitance than the sign-off's),
and has 23 slew pins on control-input port nets. Power reads 719.4 mW, and the levels check stays open until the partition has a passing whole run. The cluster's DRC
and mutants were not judged on this layout, so those rows give the whole
run of e193ed8. The top grid's drop is judged by our own check, `make ir-top` (1.74% and 1.79%
against 2.0%), since the sign-off IR check loads each partition on its centre line
(9.07% and 9.38%). The misses stand in `signoff/pending` with their figures and causes. The views
for chip integration are built by `make handoff` and described in `doc/integration.rst`.

The RTL was frozen at commit 5f5a6ad (`runs/rtl_freeze.rst`). Later RTL changes need a reason from
a report, a review or a failing test, and the repairs above are the only ones so far. The
partition outline at the freeze is a 253.80 x 255.42 um core in a 255.96 x 257.58 um die, from
58% utilization of the synthesized cells and SRAMs (derived in `doc/plan.rst`, Floorplan).

## Targets

Each row names the run and layout that its figures come from.

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and 20 ps uncertainty | 714 ps, WNS >= 0 | partition: -1.4 ps on 2 endpoints (1.8 ps in all), `dsp_data` into its skid registers, in its whole run of a0a970a; -3.0 ps on the router's extraction; cluster: every check of its own paths met (+0.6 ps at SS) in its run of a0a970a, but the partitions' minimum period from their views is 717.2 ps, 3.2 ps over; +6.7 ps on the router's extraction | `runs/balsam_part_clock_drop.rst`, `runs/landing_checks.rst` |
| hold at SS and FF, 8 ps uncertainty | met | partition: met in func and shift (+4.9 ps, whole run of a0a970a); cluster: met in func and shift (+8.3 ps at FF, run of a0a970a) | `runs/balsam_part_clock_drop.rst` |
| slew at SS, FF and TT | at most 0.32 ns | partition: none over (a0a970a); cluster: 23 pins over at SS, worst 0.406 ns, the first buffers of control inputs about 266 um from their pins (run of a0a970a) | `runs/balsam_part_clock_drop.rst`, `runs/balsam_cluster_eco.rst` |
| routing | no router violation | 0 at both levels, no antenna violation; sign-off DRC on the GDS of a0a970a: partition passes (136 of 676 windows, 0 beyond the stock blocks' markers), cluster passes on its whole GDS of e193ed8 (658 of 3,286 windows, 0 beyond the stock blocks' markers), not judged on a0a970a | `runs/balsam_part_clock_drop.rst`, `runs/landing_checks.rst` |
| encode time, base graph 1, Z = 384 | at most 128 cycles | 108 cycles (`FIGURE encode_cycles`) | bench `workload` |
| symbols per output | at least 16 per cycle | 16.000 in the workload; a beat in every cycle with tready high in the rates run (E = 13,824 and 16,384, 64QAM, m0 ready 97% of cycles); single-block packets (a packet every 43 cycles with I_LBRM and 41 without) 16.000 from each output's tenth codeword to its fifteenth, with rv 0 and with the rv sequences of `make single-block-rv` | bench `workload`, `rates`, `single_blocks`; `make single-block-rv`; `runs/single_block_rates.rst` |
| testbench runs | all pass | every run passes at both levels in the sign-off runs of a0a970a, 115 s together in the partition's; the partition's idle bench, an extra bench for mutants and coverage, passes; the single_blocks_rv run outside the sign-off bench passes | sign-off bench group; `make single-block-rv` |
| coverage | 90% of lines and branches | partition 99.54% of lines, 98.98% of branches; cluster passes in its run of a0a970a (figure not written, since the run did not end), 99.54% of lines and 99.24% of branches in its whole run of e193ed8 | sign-off coverage group |
| mutants | as the sign-off command requires | partition passes in its whole run of a0a970a (29 of 30, and 20 of 20 in control logic); cluster passes 29 of 30 and 17 of 20 in control logic in its whole run of e193ed8, not judged on a0a970a | sign-off mutants group, `runs/mutants.rst` |
| equivalence of the netlist with the RTL | proved | synthesized and routed netlists proved in both levels' sign-off runs of a0a970a; both routed netlists proved by the equivalence checker in the landing checks (trial at b04e702) | sign-off equiv group; `runs/landing_checks.rst` |
| partition utilization | 58% | 57.6% synthesized (17,707 um2 of cells, 19,663 um2 of SRAM over 64,826 um2), 64% routed | `doc/plan.rst` |
| SLVT share | at most 25% of cells | partition 4.01% of 139,558 cells after the routed ECO; cluster none; 3.12% over the whole cluster | `make vt-share` on the routed netlists of a0a970a |
| static IR drop | 1.0% partition, 2.0% top, 3% together | partition: 0.61% on VDD and 0.59% on VSS in its whole run of a0a970a; top: `make ir-top`, which stands in for the sign-off check, reads 1.74% on VDD and 1.79% on VSS on the cluster of a0a970a, which with the partition's figures gives 2.35% and 2.38% together; the sign-off check, which loads each partition on its centre line, reads 9.07% and 9.38% on the same layout | `runs/balsam_part_clock_drop.rst`, `runs/balsam_cluster_ir_top.rst` |
| clock insertion | partition-facing registers in step with the partitions | trunk 260 ps, partitions' registers 634 ps, facing registers 646 ps, port registers within 11.4 ps of the mean (limit 35.7), at 2edc3b5 | `runs/balsam_cluster_clock_tree.rst` |
| channel between partitions | at most 10 um | 8.1 um | cluster floorplan |
| planned size | about 72,000 cells per partition, 35,000 top; sign-off size check at most 105,000 in the top | 114,340 cells per partition, 102,619 in the top without buffers and ties (size check passes) | sign-off size group, runs of a0a970a |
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

The test command is `make check`. The last trial in a fresh clone on 8 threads, at b04e702,
passed its 33 steps in 68 minutes beside a whole sign-off run, and an earlier one took 38
minutes on an idle machine, above the 30 minutes aimed at. The testbench with coverage and
mutants took 27 and 29 minutes at the two levels in that trial, beside both flows (`runs/landing_checks.rst`).
