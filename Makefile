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
# written from the M9 straps of the cluster's final DEF.
.PHONY: bump-sources
bump-sources:
	$(PYTHON) scripts/bump_sources.py --def build/balsam_cluster/final/balsam_cluster.def \
		--pitch 50 --pad 16 --out signoff/balsam_cluster.bumps.toml

# FULL SIGN-OFF
# Both levels are rebuilt to GDS from the checkout, the sign-off command runs on
# each in turn, and then the project's own checks run. Every step runs even if
# an earlier one failed, and the target fails if any did.
SIGNOFF_JOBS ?= 4

.PHONY: signoff
signoff: vectors
	$(MAKE) balsam_part-final balsam_part-def
	$(MAKE) balsam_cluster-final balsam_cluster-def
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || status=1; \
	done; \
	for check in check-floorplan scan-sim xcheck balsam_cluster-clock-report; do \
	  $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) -k targets || status=1; \
	exit $$status

include tools/tools.mk

clean:
	rm -rf build/*
