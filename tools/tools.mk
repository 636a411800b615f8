# Tool commands for both levels. The top Makefile includes this file, and each
# level's work runs in a sub-make of this file with LEVEL set.

TOOLS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
LEVELS      := balsam_part balsam_cluster

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Simulator command lines for the testbench rules
SIM_RUN      = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate

ifeq ($(LEVEL),)

# TARGETS BY LEVEL
# A from-STAGE target removes the results of that stage and every later one, so
# that the next run starts there.
LEVEL_STEPS := netlist synth floorplan place groute route final def check images equiv views abstract clock-report \
	from-floorplan from-place from-cts from-groute from-route
LEVEL_TARGETS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(LEVEL_STEPS)))

.PHONY: $(LEVEL_TARGETS) check-floorplan
$(LEVEL_TARGETS):
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

# The cluster reads the partition abstract from its layout database on, so the
# partition's flow is brought up to date first. That is made from here and not
# from the cluster's own make, whose exported settings would reach the partition.
CLUSTER_LAYOUT_STEPS := synth floorplan place groute route final def check images views abstract clock-report
$(addprefix balsam_cluster-,$(CLUSTER_LAYOUT_STEPS)): balsam_part-abstract

# Both levels are checked, so the cluster is placed here if it is not yet.
check-floorplan: balsam_part-abstract
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=balsam_part check
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=balsam_cluster check

else

include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
BUILD_DIR    ?= $(PROJECT_DIR)/build/$(LEVEL)
WORK_HOME    := $(BUILD_DIR)/orfs
RESULTS      := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS         := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
SYNTH_DIR    := $(BUILD_DIR)/synth
NUM_CORES    ?= 4

# SYNTHESIS
SYNTH_THREADS ?= 2
export DESIGN_NAME SYNTH_DIR SYNTH_THREADS
export SYNTH_LIB_FILES SYNTH_MACRO_LIBS SYNTH_LEF_FILES SYNTH_DONT_USE SYNTH_BLACKBOXES
export SYNTH_CLOCK_GATE VERILOG_FILES SDC_FILE
export SIGNOFF_SDC_DIR := /opt/signoff

NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-9]|Chip area|registers" $(SYNTH_DIR)/synth.log

# LAYOUT
# The router runs the OpenROAD-flow-scripts make flow on the synthesized netlist.
# Synthesis is never redone there: its two results are copied in and marked old.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(WORK_HOME) BUILD_DIR=$(BUILD_DIR) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(NETLIST) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth netlist floorplan place groute def images check equiv views abstract
.PHONY: route final from-floorplan from-place from-cts from-groute from-route

from-floorplan:
	rm -f $(RESULTS)/[2-6]_*
from-place:
	rm -f $(RESULTS)/[3-6]_*
from-cts:
	rm -f $(RESULTS)/[4-6]_*
from-groute:
	rm -f $(RESULTS)/[5-6]_*
from-route:
	rm -f $(RESULTS)/5_[2-3]_* $(RESULTS)/5_route* $(RESULTS)/6_*

netlist: $(NETLIST)

# A hardened block's view (BLOCK_VIEWS) that is newer than the loaded netlist
# sends the level back to this step.
synth: $(NETLIST)
	mkdir -p $(RESULTS) $(LOGS)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || (cp $(NETLIST) $(RESULTS)/1_2_yosys.v && rm -f $(RESULTS)/1_synth.odb)
	cmp -s $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc || (cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc && rm -f $(RESULTS)/1_synth.odb)
	for view in $(BLOCK_VIEWS); do \
		if [ $$view -nt $(RESULTS)/1_synth.odb ]; then rm -f $(RESULTS)/1_synth.odb; fi; \
	done
	$(ORFS) synth

# A level with OUTLINE_TCL sizes its own outline from the synthesized area,
# and its config.mk reads the result.
floorplan: synth
ifneq ($(OUTLINE_TCL),)
	DB_IN=$(RESULTS)/1_synth.odb OUTLINE_MK=$(BUILD_DIR)/outline.mk \
		$(LAYPNR) -exit -no_init $(OUTLINE_TCL) > $(BUILD_DIR)/outline.log 2>&1 || (cat $(BUILD_DIR)/outline.log; exit 1)
	grep -E "um2|side" $(BUILD_DIR)/outline.log
endif
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

groute: place
	$(ORFS) grt

# Detailed route and fill, then the final report and the GDS merge. The sign-off
# configuration reads the final DEF and GDS from FINAL_DIR, where the GDS's via
# cells carry the level's name.
FINAL_DIR := $(BUILD_DIR)/final

# The routed ECO may swap cells to the twin flavour ECO_VT, so the route and
# finish stages load that flavour's libraries and GDS as well.
ECO_ROUNDS      ?= 3
ECO_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)
ECO_SETUP_MARGIN ?= 0
export ROUTE_ECO_TCL := $(TOOLS_DIR)/route_eco.tcl
export ECO_ROUNDS ECO_HOLD_MARGIN ECO_SETUP_MARGIN
ORFS_ROUTED = $(ORFS) $(if $(ECO_VT),ASAP7_USE_VT="$(ASAP7_USE_VT) $(ECO_VT)")

route: groute
	$(ORFS_ROUTED) route

final: route
	$(ORFS_ROUTED) finish
	mkdir -p $(FINAL_DIR)
	DB_IN=$(RESULTS)/6_final.odb DEF_OUT=$(FINAL_DIR)/$(DESIGN_NAME).def \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/common/write_def.tcl > $(FINAL_DIR)/write_def.log 2>&1
	klayout -zz -r $(PROJECT_DIR)/flow/common/unique_vias.py -rd input=$(RESULTS)/6_final.gds \
		-rd output=$(FINAL_DIR)/$(DESIGN_NAME).gds -rd prefix=$(DESIGN_NAME)_

# Placed DEF for the early sign-off run and the floorplan check
PLACED_DEF := $(BUILD_DIR)/$(DESIGN_NAME)_placed.def

def: place
	DB_IN=$(RESULTS)/3_place.odb DEF_OUT=$(PLACED_DEF) \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1

check: def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(PLACED_DEF) \
		--config $(PROJECT_DIR)/flow/$(LEVEL)/config.mk --lef-dir $(PLATFORM_DIR)/lef \
		$(foreach lef,$(BLOCK_LEFS),--lef $(lef)) --outline-log $(BUILD_DIR)/outline.log

# Placement and congestion pictures, drawn from DEF and the router's congestion report
IMAGE_DIR := $(BUILD_DIR)/images
REPORTS   := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

images: def
	mkdir -p $(IMAGE_DIR)
	python3 $(PROJECT_DIR)/flow/common/draw_layout.py --def $(PLACED_DEF) --lef $(IMAGE_LEF_FILES) \
		--out $(IMAGE_DIR)/placement.png
	python3 $(PROJECT_DIR)/flow/common/draw_layout.py --def $(RESULTS)/5_1_grt.def --lef $(IMAGE_LEF_FILES) \
		--congestion $(REPORTS)/congestion.rpt --out $(IMAGE_DIR)/congestion.png

# CLOCK REPORT
# Insertion of each sink group from a saved database, as the tree stage prints it
CLOCK_STAGE ?= 4_cts

.PHONY: clock-report
clock-report:
	DB_IN=$(RESULTS)/$(CLOCK_STAGE).odb SDC_IN=$(RESULTS)/$(CLOCK_STAGE).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		ESTIMATE=$(if $(filter 4_cts,$(CLOCK_STAGE)),placement,global_routing) \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/common/clock_report_db.tcl

# EQUIVALENCE
# The proof runs in the real build folder, with its inputs one folder below,
# because eqcheck refuses a path through a link and inputs beside its job.
# EQ_STAGE names a layout database (3_place, 5_1_grt, 6_final) whose netlist is
# proved with scan held off and the scan outputs taken off both designs, or is
# "last" for the latest stage that is newer than the one before it. Without it
# the synthesized netlist, or EQ_NETLIST, is proved.
EQ_STAGE    ?=
EQ_STAGES   := 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final
ifeq ($(EQ_STAGE),last)
override EQ_STAGE := $(shell stage=; \
	for candidate in $(EQ_STAGES); do \
		if [ -f $(RESULTS)/$$candidate.odb ] && { [ -z "$$stage" ] || [ $(RESULTS)/$$candidate.odb -nt $(RESULTS)/$$stage.odb ]; }; \
		then stage=$$candidate; else break; fi; \
	done; echo $$stage)
ifeq ($(EQ_STAGE),)
$(error no placed database in $(RESULTS))
endif
endif
EQ_DIR      := $(realpath $(dir $(BUILD_DIR)))/$(notdir $(BUILD_DIR))/eqcheck$(if $(EQ_STAGE),_$(EQ_STAGE))
EQ_LIBS      = $(SYNTH_LIB_FILES) $(ECO_SLOW_LIBS) $(SYNTH_MACRO_LIBS)
EQ_CLOCKS   ?= clk_core
EQ_RESET    ?=
EQ_GOLDEN_X ?= auto
EQ_THREADS  ?= 4
EQ_BUDGET   ?= 600

ifneq ($(EQ_STAGE),)
EQ_DB            := $(RESULTS)/$(EQ_STAGE).odb
EQ_DB_NETLIST    := $(EQ_DIR)/$(EQ_STAGE).v
EQ_NETLIST       ?= $(EQ_DB_NETLIST)
EQ_CONSTANTS     ?= scan_en=0 test_mode=0
EQ_REMOVED_PORTS ?= scan_out
EQ_PHYSICAL      ?= TAPCELL* FILLER* DECAP*
endif
EQ_NETLIST ?= $(NETLIST)

# The layout database is only read here, never made: a missing stage fails, and
# so does one laid out from another netlist, which would leave the proof with
# no answer after its whole budget.
equiv: $(NETLIST) $(EQ_DB)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
ifneq ($(EQ_STAGE),)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || \
		{ echo "$(EQ_STAGE) was laid out from another netlist: run the flow again"; exit 1; }
endif
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		$(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
		$(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(VERILOG_FILES) \
		> $(EQ_DIR)/ref.log 2>&1 || (cat $(EQ_DIR)/ref.log; exit 1)
ifneq ($(EQ_STAGE),)
	echo "write_verilog -remove_cells {$(EQ_PHYSICAL)} $(EQ_DB_NETLIST)" | \
		$(LAYPNR) -exit -no_init -threads 1 -db $(EQ_DB) /dev/stdin > $(EQ_DIR)/write_verilog.log 2>&1 \
		|| (cat $(EQ_DIR)/write_verilog.log; exit 1)
endif
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	python3 $(TOOLS_DIR)/eqcheck_job.py --dir $(EQ_DIR) --top $(DESIGN_NAME) --netlist $(EQ_NETLIST) \
		--libs "$(EQ_LIBS)" --clocks "$(EQ_CLOCKS)" --reset "$(EQ_RESET)" --constants "$(EQ_CONSTANTS)" \
		--remove-ports "$(EQ_REMOVED_PORTS)" --golden-x $(EQ_GOLDEN_X) --threads $(EQ_THREADS) --budget $(EQ_BUDGET)
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log; exit $$status

# ABSTRACT
# The views are written from the latest database of the level, so that the top
# can be placed before the block is routed. A stage counts only if it is newer
# than the one before it, because a rerun placement leaves older stages behind.
# Each corner is written in a session of its own, from the flow constraints
# without set_driving_cell, so that no corner borrows another's clock-to-output
# or the driver's delay.
ABSTRACT_STAGES := 4_cts 5_1_grt 5_2_route 6_final
ABSTRACT_DIR    := $(BUILD_DIR)/abstract
VIEW_CORNERS    ?= slow typical fast
ABSTRACT_VIEWS  := $(ABSTRACT_DIR)/$(DESIGN_NAME).lef \
	$(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: abstract-views
views abstract: place
	mkdir -p $(ABSTRACT_DIR)
	stage=3_place; \
	for candidate in $(ABSTRACT_STAGES); do \
		if [ $(RESULTS)/$$candidate.odb -nt $(RESULTS)/$$stage.odb ]; then stage=$$candidate; else break; fi; \
	done; \
	echo $$stage | cmp -s - $(ABSTRACT_DIR)/source || echo $$stage > $(ABSTRACT_DIR)/source; \
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=$(LEVEL) ABSTRACT_SOURCE=$$stage abstract-views

# $(call write_views,DATABASE,SPEF,SDC,OUT_DIR,CORNERS,WORK_DIR) writes the LEF and one
# Liberty view a corner into OUT_DIR, with the constraints and logs in WORK_DIR. A %
# in SPEF stands for the corner. The hand-off views are made by the same recipe.
define write_views
	mkdir -p $(4) $(6)
	grep -v "set_driving_cell" $(3) > $(6)/views.sdc
	for corner in $(5); do \
		case $$corner in \
			slow) libs="$(SLOW_LIB_FILES) $(ECO_SLOW_LIBS)" ;; \
			typical) libs="$(TYPICAL_LIB_FILES) $(ECO_TYPICAL_LIBS)" ;; \
			fast) libs="$(FAST_LIB_FILES) $(ECO_FAST_LIBS)" ;; \
		esac; \
		DB_IN=$(1) SDC_IN=$(6)/views.sdc CORNER=$$corner \
		LIB_FILES_IN="$$libs" SPEF_IN=$(subst %,$$corner,$(2)) OUT_DIR=$(4) \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/common/write_views.tcl > $(6)/$$corner.log 2>&1 \
			|| { tail -20 $(6)/$$corner.log; exit 1; }; \
	done
endef

ifneq ($(ABSTRACT_SOURCE),)
$(ABSTRACT_VIEWS) &: $(RESULTS)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_DIR)/source $(SDC_FILE) \
		$(PROJECT_DIR)/flow/common/write_views.tcl
	$(call write_views,$(RESULTS)/$(ABSTRACT_SOURCE).odb,$(RESULTS)/$(ABSTRACT_SOURCE).spef,$(SDC_FILE),$(ABSTRACT_DIR),$(VIEW_CORNERS),$(ABSTRACT_DIR))
	touch $(ABSTRACT_VIEWS)
	echo "views from $(ABSTRACT_SOURCE):"; ls -l $(ABSTRACT_VIEWS)
endif

abstract-views: $(ABSTRACT_VIEWS)

endif
include $(TOOLS_DIR)/checks.mk
include $(TOOLS_DIR)/targets.mk
include $(TOOLS_DIR)/handoff.mk
