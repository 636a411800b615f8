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

__TARGETS__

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
