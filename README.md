# Balsam-LDPC

Balsam-LDPC is the NR downlink LDPC encoder and rate-matching cluster of a base-station
baseband accelerator, in ASAP7 at 1.4 GHz. It takes transport blocks that arrive segmented, with
their CRC, on a 256-bit AXI4-Stream input, encodes every code block with base graph 1 or 2,
rate matches and interleaves it, concatenates, scrambles and maps each codeword, and drives two
512-bit symbol streams of 16 symbols per cycle. One partition (`balsam_part`, 16 SRAMs) is
placed four times around a spine that holds the top (`balsam_cluster`).

![partition placement](runs/images/balsam_part_placement.png)

The design is **not signed off**. The state of each target is below, and the open items stand in
`signoff/pending`.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and 20 ps uncertainty | 714 ps, WNS >= 0 | partition: WNS -59.0 ps after placement (0663028); cluster: +14.6 ps after placement, -461.4 ps after the clock tree (bfd1682) | `runs/runs.rst` |
| hold at SS and FF, 8 ps uncertainty | met | not checked yet | |
| partition routability | no global-route overflow | 155,514 tracks of overflow in the band at 58% | `runs/balsam_part_floorplan.rst` |
| encode time, base graph 1, Z = 384 | at most 128 cycles | 108 cycles (`FIGURE encode_cycles`) | bench `workload` |
| symbols per output | at least 16 per cycle | 15.11 (`FIGURE symbols_per_cycle`); 15.79 over 40 packets | bench `workload`; `runs/workload_rate.rst` |
| testbench runs | all pass | 6 of 7 pass (workload fails on its rate) | `make check`, sign-off bench group |
| partition utilization | 58% | 58.1% (core 254.6 um square from 17,975 um2 of cells and 19,663 um2 of SRAM) | part-run8 |
| SLVT share | at most 25% of cells | 0% (synthesis maps to LVT and RVT only) | partition synthesis |
| static IR drop | 1.0% partition, 2.0% top | not run yet | |
| channel between partitions | at most 10 um | 8.64 um in the cluster floorplan script | `flow/balsam_cluster/outline.tcl` |
| planned size | about 72,000 cells per partition, 35,000 top | 119,563 cells per partition, about 117,000 in the top | partition and cluster synthesis |
| bus latency | two register hops each way, equal for all partitions | two hops for every bus, by the RTL's station instances | `rtl/top/balsam_cluster.v` |
| scan | 16 chains per partition, 8 in the top | 16 chains of 1,574 to 1,575 flops in the partition | `make check-floorplan` |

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
| `make check` | the landing checks: model tests, table generator, lint, the testbench at both levels through the sign-off command, the partition flow through global route, the cluster flow as far as it goes, the early sign-off runs and the floorplan check. It ends with a line `N passed, N failed` |
| `make model-test` | the reference model's tests |
| `make vectors` | expected data for the testbench from `tests/cases` |
| `make balsam_part-place`, `make balsam_part-groute` | the partition flow to placement or global route |
| `make balsam_cluster-place` | the cluster flow to placement |

The test command is `make check`.
