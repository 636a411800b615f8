# Balsam-LDPC

Balsam-LDPC is the NR downlink LDPC encoder and rate-matching cluster of a base-station
baseband accelerator, in ASAP7 at 1.4 GHz. It takes transport blocks that arrive segmented, with
their CRC, on a 256-bit AXI4-Stream input, encodes every code block with base graph 1 or 2,
rate matches and interleaves it, concatenates, scrambles and maps each codeword, and drives two
512-bit symbol streams of 16 symbols per cycle. One partition (`balsam_part`, 16 SRAMs) is
placed four times around a spine that holds the top (`balsam_cluster`).

![partition placement](runs/images/balsam_part_open_placement.png)

The design is **not signed off**: no level has had a whole sign-off run yet, and the partition
does not route at the current RTL. The state of each target is below, and the open items stand
in `signoff/pending`.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and 20 ps uncertainty | 714 ps, WNS >= 0 | partition: +9.1 ps after placement, -61.6 ps after the clock tree, -296 ps at global route (2edc3b5); cluster: +15.4 ps after placement, +3.0 ps after the clock tree, +6.9 ps at global route, routed with no violation (2edc3b5 with the row inset) | `runs/balsam_part_route.rst`, `runs/balsam_cluster_route.rst` |
| hold at SS and FF, 8 ps uncertainty | met | cluster at global route: -8.3 ps WNS, -0.2 ns TNS; partition not checked | `runs/balsam_cluster_clock_tree.rst` |
| partition routability | routes with no violation | 13,366 tracks of global-route overflow, 831 router violations and unrouted nets at 253ff32; the older RTL routed clean with the same floorplan | `runs/balsam_part_route.rst` |
| encode time, base graph 1, Z = 384 | at most 128 cycles | 108 cycles (`FIGURE encode_cycles`) | bench `workload` |
| symbols per output | at least 16 per cycle | 16.000 (`FIGURE symbols_per_cycle`), also over 40 packets (1281353) | bench `workload`; `runs/workload_rate.rst` |
| testbench runs | all pass | 7 of 7 pass, 43 s together | sign-off bench group |
| mutants | as the sign-off command requires | pass at both levels; of 10 survivors, 3 are now caught by new checks, 6 change no output under legal inputs (or only the encode cycle count) and 1 is open | sign-off mutants group (400cb3a); `tb/balsam_tb.sv` |
| equivalence of the netlist with the RTL | proved | proved for the synthesized, placed, global-routed and routed netlists of both levels on earlier RTL, 30 to 45 s each | `tools/README.rst` |
| partition utilization | 58% | 58.0% (core 253.3 um square from 17,532 um2 of cells and 19,663 um2 of SRAM) | partition outline at 2edc3b5 |
| SLVT share | at most 25% of cells | 0% (LVT 29.4%, RVT 70.6%) | `make vt-share` on global-route netlists |
| static IR drop | 1.0% partition, 2.0% top | not run yet | |
| clock insertion | partition-facing registers in step with the partitions | trunk 260 ps, partitions' registers 634 ps, facing registers 646 ps, port registers within 11.4 ps of the mean (limit 35.7) | `runs/balsam_cluster_clock_tree.rst` |
| channel between partitions | at most 10 um | 8.1 um | cluster floorplan |
| planned size | about 72,000 cells per partition, 35,000 top | 104,722 to 106,048 cells per partition, 97,245 in the top | `runs/balsam_part_size.rst`, cluster synthesis |
| bus latency | two register hops each way, equal for all partitions | two hops on every bit of all eight buses | `make bus-latency` |
| flat timing across both levels | meets the bus plan's budgets | far hops -47 to -69 ps at SS on global-route parasitics of earlier layouts | `make flat-timing`, design review C-F1 |
| scan | 16 chains per partition, 8 in the top | 16 chains of 1,603 to 1,604 flops; 7 of 6,066 to 6,067 and one of 95 on `clk_ctl`; every chain shifts in simulation | `make scan-sim` |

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
| `doc/` | the plan (specification), the interface, the design review |
| `runs/` | the runs table and the records of runs that decided something |

## Use

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3.11 with `py3gpp` and `pytest`, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make check` | the landing checks: model tests, table generator, lint, unit testbenches, the testbench and mutants at both levels through the sign-off command, the partition flow through global route and the cluster flow through detailed route with a clean router DRC report, the scan shift and four-state checks, the early sign-off runs, the floorplan check and the equivalence proof of each level's last netlist. It ends with a line `N passed, N failed` |
| `make model-test` | the reference model's tests |
| `make vectors` | expected data for the testbench from `tests/cases` |
| `make <level>-groute`, `-route`, `-final` | a level's flow to global route, detailed route, or the final GDS |
| `make signoff` | both levels to GDS from the checkout, the sign-off command on each, then the project's own checks (outside the landing checks) |
| `make targets` | bus latency, threshold share, IR share and flat timing across both levels |

The test command is `make check`. A trial in a fresh clone on 8 threads took 38 minutes, above
the 30 minutes aimed at; the testbench with its mutants takes 8 minutes at the partition and 9 at
the cluster (`runs/landing_checks.rst`).
