# Balsam-LDPC build and checks

PYTHON ?= python3
LEVELS := balsam_part balsam_cluster
RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_PART := $(sort $(wildcard rtl/part/*.v))
RTL_TOP := $(sort $(wildcard rtl/top/*.v))
RTL := $(RTL_COMMON) $(RTL_PART) $(RTL_TOP)
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: all check model-test tables vectors lint designs-check bench signoff-bench clean

all: check

check:
	scripts/check_all.sh

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model/tests

tables: build/tables/table.hex

build/tables/table.hex: model/schedule.py
	mkdir -p build/tables
	$(PYTHON) model/schedule.py --rtl build/tables/column_map.v --image build/tables --report > build/tables/report.txt
	cmp build/tables/column_map.v rtl/part/column_map.v

vectors:
	$(PYTHON) model/make_vectors.py --cases tests/cases --out build/bench
	$(PYTHON) model/make_vectors.py --cases tests/cases/open --out build/bench
	$(PYTHON) tests/unit/part/make_smoke.py --idle --out build/bench/part_idle

# RTL
lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP --top-module balsam_cluster $(RTL) $(SRAM_MODELS) $(KIT_CELLS)

designs-check:
	$(PYTHON) designs/make_designs.py --check

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
signoff-bench: vectors
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# BUMP FEED POINTS
# The cluster's sign-off run feeds its mesh at the bumps. The committed list is
# written from the M9 straps of the cluster's final DEF, with an edge row of a
# rail's bumps wherever the checkerboard leaves that rail far from an edge.
.PHONY: bump-sources
bump-sources:
	$(PYTHON) scripts/bump_sources.py --def build/balsam_cluster/final/balsam_cluster.def \
		--pitch 50 --pad 16 --edge-inset 5.4 --out signoff/balsam_cluster.bumps.toml

# STATIC DROP OF THE TOP GRID
# The sign-off check loads each partition at the middle of its supply pins, so
# this check draws the partition's power through taps along its own M5 straps
# instead, spread by its power map, and judges the top's share of the drop
# (runs/balsam_cluster_ir_top.rst). IR_TOP_PART_POWER = uniform spreads the
# partition's power evenly over its outline.
IR_TOP_DEF        ?= build/balsam_cluster/final/balsam_cluster.def
IR_TOP_PART_LEF   ?= build/balsam_part/abstract/balsam_part.lef
IR_TOP_PART_DEF   ?= build/balsam_part/final/balsam_part.def
IR_TOP_PART_POWER ?= build/signoff/balsam_part/power/instances.tsv
IR_TOP_PART_MW    ?= $(shell awk -F, '$$1 == "balsam_part" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
IR_TOP_POWER      ?= build/signoff/balsam_cluster/power/instances.tsv
IR_TOP_BUMPS      ?= signoff/balsam_cluster.bumps.toml
IR_TOP_LIMIT      ?= $(shell awk -F= '/^ir_drop_pct/ {print $$2}' signoff/balsam_cluster.limits.toml)
IR_TOP_LOAD       ?= spread
IR_TOP_THREADS    ?= 1
IR_TOP_WORK       ?= build/ir_top/$(IR_TOP_LOAD)
IR_TOP_KIT        := $(FLOW_HOME)/platforms/asap7
IR_TOP_LEFS        = $(IR_TOP_KIT)/lef/asap7_tech_1x_201209.lef $(IR_TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(IR_TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(IR_TOP_PART_LEF)

.PHONY: ir-top
ir-top:
	mkdir -p $(IR_TOP_WORK)
	$(PYTHON) scripts/ir_top_map.py --def $(IR_TOP_PART_DEF) --lef "$(IR_TOP_KIT)/lef/*.lef" \
		$(if $(filter uniform,$(IR_TOP_PART_POWER)),,--power $(IR_TOP_PART_POWER)) --out $(IR_TOP_WORK)/part_map.tsv
	$(PYTHON) scripts/ir_top.py --def $(IR_TOP_DEF) --lef $(IR_TOP_LEFS) --rc $(IR_TOP_KIT)/setRC.tcl \
		--bumps $(IR_TOP_BUMPS) --top-power $(IR_TOP_POWER) --part-map $(IR_TOP_WORK)/part_map.tsv \
		--part-mw "$(IR_TOP_PART_MW)" --limit "$(IR_TOP_LIMIT)" --load $(IR_TOP_LOAD) \
		--threads $(IR_TOP_THREADS) --work $(IR_TOP_WORK)

# FULL SIGN-OFF
# Both levels are rebuilt to GDS from the checkout, the sign-off command runs on
# each in turn, and then the project's own checks run. Every step runs even if
# an earlier one failed, and the target fails if any did. Each run records its
# figures in runs/signoff.csv, for the record check of the next one. At four
# jobs the partition's whole run took 3 h 42 min, most of it DRC windows, gate
# simulation and mutants run four at a time on 15 cores; eight jobs keep the
# peak memory (about 10.5 GB for the run and 2 to 4 GB for each timing session)
# within the machine.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff: vectors
	$(MAKE) balsam_part-final balsam_part-def
	$(MAKE) balsam_cluster-final balsam_cluster-def
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$$level || status=1; \
	done; \
	for check in check-floorplan scan-sim xcheck single-block-rv balsam_cluster-clock-report ir-top; do \
	  $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) -k targets || status=1; \
	exit $$status

# DRC ON WINDOWS OVER THE SRAMS
# The flow's KLayout deck on 10 um windows over every SRAM's supply vias, and on
# one window in the logic at the core's centre (scripts/drc_windows.py).
DRC_LEVEL  = $(or $(LEVEL),balsam_part)
DRC_SRAMS  = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
DRC_LOGIC ?= 127.98,128.79
# The windows are drawn for the SRAM supply vias' M4 plate, so that rule alone is
# judged. Every other rule is printed by count and left to the sign-off's deck
# run, which knows the rules that stock blocks break (the grid's via arrays on
# wide straps and the kit's own cells, runs/balsam_part_drc_windows.rst).
DRC_JUDGE ?= M4.W.3

.PHONY: drc-windows
drc-windows:
	$(PYTHON) scripts/drc_windows.py --jobs 3 $(addprefix --judge ,$(DRC_JUDGE)) \
		--gds build/$(DRC_LEVEL)/final/$(DRC_LEVEL).gds --def build/$(DRC_LEVEL)/final/$(DRC_LEVEL).def \
		--lef $(DRC_SRAMS) --logic $(DRC_LOGIC) --work build/$(DRC_LEVEL)/drc_windows

include tools/tools.mk

clean:
	rm -rf build/*
