ifeq ($(LEVEL),)

# INPUTS
# The checks read what the sign-off run leaves for each level: its final netlist
# and its extracted parasitics per corner. TARGET_SOURCE=grt reads the netlists and
# estimated parasitics written by grt-views from the global-route databases instead,
# and TARGET_SOURCE=route the flow's final netlist and routed extraction of each
# level under ROUTE_BUILD (one extraction serves both corners).
TARGET_SOURCE   ?= signoff
ROUTE_BUILD     ?= $(PROJECT_DIR)/build
TARGETS_DIR     := $(PROJECT_DIR)/build/targets
SIGNOFF_OUT     := $(PROJECT_DIR)/build/signoff
TARGET_PLATFORM := $(FLOW_HOME)/platforms/asap7
TARGET_VTS      := LVT RVT SLVT
TARGET_CORNERS  := SS FF
TARGET_MODES    := func shift
FLAT_RUNS       := $(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_MODES),flat-timing-$(corner)-$(mode)))
GRT_DIR         := $(TARGETS_DIR)/grt

grt_netlist = $(GRT_DIR)/$(1)/$(1).v
grt_spef    = $(GRT_DIR)/$(1)/$(1).spef

route_results = $(ROUTE_BUILD)/$(1)/orfs/results/asap7/$(1)/base

ifeq ($(TARGET_SOURCE),grt)
level_netlist = $(call grt_netlist,$(1))
level_spef    = $(call grt_spef,$(1))
else ifeq ($(TARGET_SOURCE),route)
level_netlist = $(call route_results,$(1))/6_final.v
level_spef    = $(call route_results,$(1))/5_2_route.spef
else
level_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
level_spef    = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
endif

TOP_NETLIST  := $(call level_netlist,balsam_cluster)
PART_NETLIST := $(call level_netlist,balsam_part)

SRAM_NAMES    := fakeram_256x128 fakeram_256x64
TARGET_LEFS   := $(foreach vt,L R SL,$(TARGET_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,$(SRAM_NAMES),$(TARGET_PLATFORM)/lef/$(sram).lef)
SRAM_LIBS     := $(foreach sram,$(SRAM_NAMES),$(TARGET_PLATFORM)/lib/NLDM/$(sram).lib)
corner_libs    = $(filter-out %FAKE.lib %250407.lib.gz,$(foreach vt,$(TARGET_VTS), \
	$(sort $(wildcard $(TARGET_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))) $(SRAM_LIBS)
SEQUENTIAL_LIBS := $(foreach vt,$(TARGET_VTS),$(TARGET_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: targets bus-latency vt-share ir-share flat-timing grt-views bus-geometry bus-plan bus-plan-check $(FLAT_RUNS)

targets: bus-latency vt-share flat-timing ir-share

# BUS LATENCY
# The packer takes a block's length from its descriptor and reads dsp_last only in
# an assertion, so synthesis drops that bit's port register and the pin ends unloaded.
bus-latency: $(TOP_NETLIST) $(PART_NETLIST)
	python3 $(PROJECT_DIR)/scripts/bus_latency.py --netlist $(TOP_NETLIST) $(PART_NETLIST) \
		--lef $(TARGET_LEFS) --liberty $(SEQUENTIAL_LIBS) --unloaded dsp_last

# THRESHOLD-VOLTAGE SHARE
vt-share: $(TOP_NETLIST) $(PART_NETLIST)
	python3 $(PROJECT_DIR)/scripts/vt_share.py --netlist $(TOP_NETLIST) $(PART_NETLIST) --max-slvt 25

# IR DROP OVER BOTH LEVELS
# Missing reports are not a prerequisite, so that the script itself fails on them.
ir-share:
	python3 $(PROJECT_DIR)/scripts/ir_share.py --part $(SIGNOFF_OUT)/balsam_part/report.json \
		--top $(SIGNOFF_OUT)/balsam_cluster/report.json --limit 3.0

# FLAT TIMING
# Each corner and mode is a session of its own, so two can run side by side.
FLAT_DIR  := $(TARGETS_DIR)/flat_$(TARGET_SOURCE)

flat-timing: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%: $(TOP_NETLIST) $(PART_NETLIST)
	$(eval corner := $(word 1,$(subst -, ,$*)))
	$(eval mode := $(word 2,$(subst -, ,$*)))
	mkdir -p $(FLAT_DIR)
	@echo "flat timing at $(corner) in $(mode), log in $(FLAT_DIR)/$*.log"
	@CORNER=$(corner) MODE=$(mode) OUT_DIR=$(FLAT_DIR) LIB_FILES="$(call corner_libs,$(corner))" \
	TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) \
	TOP_SPEF=$(call level_spef,balsam_cluster,$(corner)) PART_SPEF=$(call level_spef,balsam_part,$(corner)) \
	TOP_SDC=$(PROJECT_DIR)/constraints/balsam_cluster.$(mode).sdc PART_SDC=$(PROJECT_DIR)/constraints/balsam_part.$(mode).sdc \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; grep -E "^($(corner)|Found|PASS|FAIL)" $(FLAT_DIR)/$*.log || tail -20 $(FLAT_DIR)/$*.log; exit $$status

# INSIDE OF THE PARTITION AT ITS BUS PORTS
# The partition alone, read like the flat runs, with zero budgets at its bus ports.
INSIDE_RUNS := $(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_MODES),port-slack-$(corner)-$(mode)))

.PHONY: port-slack $(INSIDE_RUNS)
port-slack: $(INSIDE_RUNS)

$(INSIDE_RUNS): port-slack-%: $(PART_NETLIST)
	$(eval corner := $(word 1,$(subst -, ,$*)))
	$(eval mode := $(word 2,$(subst -, ,$*)))
	mkdir -p $(FLAT_DIR)
	@CORNER=$(corner) MODE=$(mode) OUT_DIR=$(FLAT_DIR) LIB_FILES="$(call corner_libs,$(corner))" \
	PART_NETLIST=$(PART_NETLIST) PART_SPEF=$(call level_spef,balsam_part,$(corner)) \
	PART_SDC=$(PROJECT_DIR)/constraints/balsam_part.$(mode).sdc \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/port_slack.tcl > $(FLAT_DIR)/$@.log 2>&1; \
	status=$$?; grep -E "^$(corner) " $(FLAT_DIR)/$@.log || tail -20 $(FLAT_DIR)/$@.log; exit $$status

# BUS GEOMETRY
# Pins, stations, repeaters, layers and wire of every bus, read from both levels'
# routed databases, which are only read here.
route_db = $(call route_results,$(1))/6_final.odb

bus-geometry: $(call route_db,balsam_part) $(call route_db,balsam_cluster)
	mkdir -p $(FLAT_DIR)
	for level in balsam_part balsam_cluster; do \
	  LEVEL=$$level DB=$(ROUTE_BUILD)/$$level/orfs/results/asap7/$$level/base/6_final.odb OUT_DIR=$(FLAT_DIR) \
	    $(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/bus_geometry.tcl > $(FLAT_DIR)/bus-geometry-$$level.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/bus-geometry-$$level.log; exit 1; }; \
	  tail -1 $(FLAT_DIR)/bus-geometry-$$level.log; \
	done

# BUS PLAN
# Figures and port budgets from the tables above; BUS_RUN names the commit whose
# layouts they read. bus-plan-check holds the committed constraints to the budgets,
# derived again from the tables where they are there.
bus-plan:
	$(if $(BUS_RUN),,$(error BUS_RUN must name the commit of the layouts read))
	python3 $(PROJECT_DIR)/scripts/bus_plan.py --data $(FLAT_DIR) --run $(BUS_RUN)

bus-plan-check:
	python3 $(PROJECT_DIR)/scripts/bus_plan.py --check $(if $(BUS_RUN),--data $(FLAT_DIR) --run $(BUS_RUN))

# VIEWS FROM GLOBAL ROUTE
# Each level's global-route database is only read here, never made.
grt_db       = $(PROJECT_DIR)/build/$(1)/orfs/results/asap7/$(1)/base/5_1_grt.odb
GRT_PART_DB ?= $(call grt_db,balsam_part)
GRT_TOP_DB  ?= $(call grt_db,balsam_cluster)
GRT_PART_LIB ?= $(PROJECT_DIR)/build/balsam_part/abstract/balsam_part_slow.lib
GRT_WRITE    = PLATFORM_DIR=$(TARGET_PLATFORM) $(LAYPNR) -exit -no_init -threads 2 \
	$(PROJECT_DIR)/flow/common/write_grt_parasitics.tcl

grt-views: $(GRT_PART_DB) $(GRT_TOP_DB) $(GRT_PART_LIB)
	mkdir -p $(GRT_DIR)/balsam_part $(GRT_DIR)/balsam_cluster
	DB_IN=$(GRT_PART_DB) LIB_FILES_IN="$(call corner_libs,SS)" \
	SPEF_OUT=$(call grt_spef,balsam_part) VERILOG_OUT=$(call grt_netlist,balsam_part) \
		$(GRT_WRITE) > $(GRT_DIR)/balsam_part/write.log 2>&1 || (tail -20 $(GRT_DIR)/balsam_part/write.log; exit 1)
	DB_IN=$(GRT_TOP_DB) LIB_FILES_IN="$(call corner_libs,SS) $(GRT_PART_LIB)" \
	SPEF_OUT=$(call grt_spef,balsam_cluster) VERILOG_OUT=$(call grt_netlist,balsam_cluster) \
		$(GRT_WRITE) > $(GRT_DIR)/balsam_cluster/write.log 2>&1 || (tail -20 $(GRT_DIR)/balsam_cluster/write.log; exit 1)
	ls -l $(GRT_DIR)/*/*.v $(GRT_DIR)/*/*.spef

endif
