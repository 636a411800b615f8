# HAND-OFF VIEWS
# Each level's views for chip integration come from its final database under
# LAYOUT_BUILD, which is only read here. With the default, this checkout's own
# build, the flows run first. The views and their check logs go to
# build/handoff/<level>, and the manifest to build/handoff/manifest.txt.

LAYOUT_BUILD ?= $(PROJECT_DIR)/build
HANDOFF_DIR  ?= $(PROJECT_DIR)/build/handoff
HANDOFF_MODES  := func shift
HANDOFF_CORNERS := slow fast
export LAYOUT_BUILD HANDOFF_DIR

ifeq ($(LEVEL),)

HANDOFF_TARGETS := $(addsuffix -handoff,$(LEVELS))
.PHONY: handoff $(HANDOFF_TARGETS)

ifeq ($(abspath $(LAYOUT_BUILD)),$(PROJECT_DIR)/build)
balsam_part-handoff: balsam_part-final
balsam_cluster-handoff: balsam_cluster-final
endif

# The cluster's views are written with the partition's, which they integrate.
balsam_cluster-handoff: balsam_part-handoff

$(HANDOFF_TARGETS):
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=$(firstword $(subst -, ,$@)) handoff

handoff: $(HANDOFF_TARGETS)
	python3 $(PROJECT_DIR)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --levels $(LEVELS) \
		--layout-build $(LAYOUT_BUILD) --project $(PROJECT_DIR) --out $(HANDOFF_DIR)/manifest.txt

else

LAYOUT_RESULTS := $(LAYOUT_BUILD)/$(LEVEL)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
LAYOUT_DB      := $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_GDS     := $(LAYOUT_BUILD)/$(LEVEL)/final/$(DESIGN_NAME).gds
OUT            := $(HANDOFF_DIR)/$(LEVEL)
WORK           := $(OUT)/work
CHECKS         := $(OUT)/checks
PHYSICAL_CELLS ?= TAPCELL* FILLER* DECAP*
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RCX_RULES      ?= $(PLATFORM_DIR)/rcx_patterns.rules

# The cluster integrates the partition's shipped views of the same mode.
ifeq ($(LEVEL),balsam_cluster)
BLOCK_LEVEL     := balsam_part
BLOCK_INSTANCES := u_part0 u_part1 u_part2 u_part3
HANDOFF_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(HANDOFF_DIR)/balsam_part/balsam_part.lef
mode_libs        = $(call cell_libs,$(2)) $(HANDOFF_DIR)/balsam_part/$(1)/balsam_part_$(3).lib
else
HANDOFF_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(ADDITIONAL_LEFS)
mode_libs        = $(call cell_libs,$(2)) $(ECO_$(4)_LIBS) $(MACRO_LIBS)
endif
# $(call corner_view_libs,MODE,CORNER): every Liberty file of the level at slow or fast
corner_view_libs = $(if $(filter slow,$(2)),$(call mode_libs,$(1),SS,slow,SLOW),$(call mode_libs,$(1),FF,fast,FAST))

SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(OUT)/$(DESIGN_NAME)_$(corner).spef)
NETLISTS := $(OUT)/$(DESIGN_NAME).v $(OUT)/$(DESIGN_NAME)_pg.v
SDCS     := $(foreach mode,$(HANDOFF_MODES),$(OUT)/$(DESIGN_NAME)_$(mode).sdc)
MODELS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(OUT)/$(mode)/$(DESIGN_NAME)_$(corner).lib))
HANDOFF_VIEWS := $(OUT)/$(DESIGN_NAME).gds $(OUT)/$(DESIGN_NAME).lef $(MODELS) $(NETLISTS) $(SPEFS) $(SDCS)

.PHONY: handoff handoff-views handoff-check
handoff: handoff-views
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=$(LEVEL) handoff-check

handoff-views: $(HANDOFF_VIEWS)

# GDS
# The final GDS, whose via cells carry the level's name
$(OUT)/$(DESIGN_NAME).gds: $(LAYOUT_GDS) $(LAYOUT_DB)
	mkdir -p $(OUT)
	cp $(LAYOUT_GDS) $@

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same RC.
$(OUT)/$(DESIGN_NAME)_%.spef: $(LAYOUT_DB) $(PROJECT_DIR)/flow/common/write_spef.tcl
	mkdir -p $(WORK)
	cd $(WORK) && DB_IN=$(LAYOUT_DB) CORNER=$* SPEF_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/write_spef.tcl > $(WORK)/spef_$*.log 2>&1 \
		|| { tail -20 $(WORK)/spef_$*.log; exit 1; }
	rm -f $(WORK)/$(DESIGN_NAME).totCap

# NETLISTS
$(NETLISTS) &: $(LAYOUT_DB) $(PROJECT_DIR)/flow/common/write_netlists.tcl
	mkdir -p $(WORK)
	DB_IN=$(LAYOUT_DB) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
		VERILOG_OUT=$(OUT)/$(DESIGN_NAME).v VERILOG_PG_OUT=$(OUT)/$(DESIGN_NAME)_pg.v \
		$(LAYPNR) -exit -no_init -threads 1 $(PROJECT_DIR)/flow/common/write_netlists.tcl > $(WORK)/netlists.log 2>&1 \
		|| { tail -20 $(WORK)/netlists.log; exit 1; }

# TIMING MODELS AND LEF
# Each mode's model is written from that mode's constraints, so that the mode's
# constant inputs (scan_en, test_mode) have no arcs in it. A constant from the
# level above then meets a pin with nothing to switch. Each corner is a session
# of its own, by the abstract's recipe. The cluster's models are written with the
# partition's models of the same mode.
define mode_models
$(OUT)/$(1)/$(DESIGN_NAME)_slow.lib $(OUT)/$(1)/$(DESIGN_NAME)_fast.lib: PART_ABSTRACT_DIR = $(HANDOFF_DIR)/balsam_part/$(1)
$(OUT)/$(1)/$(DESIGN_NAME)_slow.lib $(OUT)/$(1)/$(DESIGN_NAME)_fast.lib &: $(LAYOUT_DB) $(SPEFS) \
		$(PROJECT_DIR)/constraints/$(LEVEL).$(1).sdc $(PROJECT_DIR)/flow/common/write_views.tcl
	$$(call write_views,$(LAYOUT_DB),$(OUT)/$(DESIGN_NAME)_%.spef,$(PROJECT_DIR)/constraints/$(LEVEL).$(1).sdc,$(OUT)/$(1),$(HANDOFF_CORNERS),$(WORK)/$(1))
	mv $(OUT)/$(1)/$(DESIGN_NAME).lef $(WORK)/$(1)/$(DESIGN_NAME).lef
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_models,$(mode))))

# Every session writes the same LEF, so the modes' copies must agree.
$(OUT)/$(DESIGN_NAME).lef: $(MODELS)
	cmp $(WORK)/func/$(DESIGN_NAME).lef $(WORK)/shift/$(DESIGN_NAME).lef
	cp $(WORK)/func/$(DESIGN_NAME).lef $@

# CONSTRAINTS
# Each mode's SDC as written by the timer, with the port budgets resolved against
# the final layout and nothing sourced
$(OUT)/$(DESIGN_NAME)_%.sdc: $(LAYOUT_DB) $(SPEFS) $(MODELS) $(PROJECT_DIR)/constraints/$(LEVEL).%.sdc \
		$(PROJECT_DIR)/flow/common/write_mode_sdc.tcl
	DB_IN=$(LAYOUT_DB) SDC_IN=$(PROJECT_DIR)/constraints/$(LEVEL).$*.sdc SDC_OUT=$@ \
		SPEF_IN=$(OUT)/$(DESIGN_NAME)_%.spef \
		LIB_FILES_SLOW="$(call corner_view_libs,$*,slow)" LIB_FILES_FAST="$(call corner_view_libs,$*,fast)" \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/write_mode_sdc.tcl > $(WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(WORK)/sdc_$*.log; exit 1; }
	! grep -n -E "^ *source|at_mean_arrival|mean_clock_arrival" $@

# CHECKS
# Every check writes one line, PASS or FAIL, to checks/<name>.result, runs even
# when an earlier one failed, and fails the target at the end. A warning counts
# between the lines that a check script prints as CHECK begin and CHECK end.
count_warnings = sed -n '/^CHECK begin/,/^CHECK end/p' $(1) | grep -c -E "^\[(WARNING|ERROR)|^(Warning|Error)"
record = if [ $$status -eq 0 ]; then echo "PASS $(2)"; else echo "FAIL $(2)"; fi > $(CHECKS)/$(1).result; cat $(CHECKS)/$(1).result

HANDOFF_CHECKS := sdc-func sdc-shift spef-slow spef-fast lef-gds liberty netlists $(if $(BLOCK_LEVEL),link-func link-shift)

handoff-check:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/*.result
	status=0; for check in $(HANDOFF_CHECKS); do \
		$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=$(LEVEL) handoff-check-$$check || status=1; \
	done; \
	cat $(CHECKS)/*.result; exit $$status

# Each mode's SDC loads on the logical netlist with no warning.
handoff-check-sdc-%:
	mkdir -p $(CHECKS)
	LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(call corner_view_libs,$*,slow)" NETLIST=$(OUT)/$(DESIGN_NAME).v \
		TOP=$(DESIGN_NAME) SDC_IN=$(OUT)/$(DESIGN_NAME)_$*.sdc \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/check_sdc.tcl > $(CHECKS)/sdc_$*.log 2>&1; \
	status=$$?; warnings=$$($(call count_warnings,$(CHECKS)/sdc_$*.log)); \
	grep -q "^CHECK end" $(CHECKS)/sdc_$*.log || status=1; [ "$$warnings" = 0 ] || status=1; \
	$(call record,sdc-$*,$(DESIGN_NAME)_$*.sdc on $(DESIGN_NAME).v: $$warnings warnings (exit $$status)); exit $$status

# Each corner's SPEF annotates every net of the logical netlist, with no warning.
handoff-check-spef-%:
	mkdir -p $(CHECKS)
	LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(call corner_view_libs,func,$*)" NETLIST=$(OUT)/$(DESIGN_NAME).v \
		TOP=$(DESIGN_NAME) SPEF_IN=$(OUT)/$(DESIGN_NAME)_$*.spef \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/check_spef.tcl > $(CHECKS)/spef_$*.log 2>&1; \
	status=$$?; warnings=$$($(call count_warnings,$(CHECKS)/spef_$*.log)); \
	grep -q "^CHECK end" $(CHECKS)/spef_$*.log || status=1; [ "$$warnings" = 0 ] || status=1; \
	python3 $(PROJECT_DIR)/scripts/unannotated.py $(CHECKS)/spef_$*.log --netlist $(OUT)/$(DESIGN_NAME).v \
		> $(CHECKS)/spef_$*.nets || status=1; cat $(CHECKS)/spef_$*.nets; \
	$(call record,spef-$*,$(DESIGN_NAME)_$*.spef: $$(tail -1 $(CHECKS)/spef_$*.nets) with $$warnings warnings (exit $$status)); exit $$status

# The LEF's outline and every pin shape match the GDS.
handoff-check-lef-gds:
	mkdir -p $(CHECKS)
	python3 $(PROJECT_DIR)/scripts/check_lef_gds.py --lef $(OUT)/$(DESIGN_NAME).lef --gds $(OUT)/$(DESIGN_NAME).gds \
		--macro $(DESIGN_NAME) > $(CHECKS)/lef_gds.log 2>&1; \
	status=$$?; cat $(CHECKS)/lef_gds.log; \
	$(call record,lef-gds,$$(tail -1 $(CHECKS)/lef_gds.log)); exit $$status

# Every model's pins against the LEF and the netlist, its arcs against the other
# corner's, and the mode's constant inputs without arcs
handoff-check-liberty:
	mkdir -p $(CHECKS)
	status=0; for mode in $(HANDOFF_MODES); do \
		python3 $(PROJECT_DIR)/scripts/check_liberty.py --liberty $(foreach corner,$(HANDOFF_CORNERS),$(OUT)/$$mode/$(DESIGN_NAME)_$(corner).lib) \
			--lef $(OUT)/$(DESIGN_NAME).lef --netlist $(OUT)/$(DESIGN_NAME).v --cell $(DESIGN_NAME) \
			--held scan_en test_mode || status=1; \
	done > $(CHECKS)/liberty.log 2>&1; \
	cat $(CHECKS)/liberty.log; \
	$(call record,liberty,$$(grep -c "^PASS" $(CHECKS)/liberty.log) of $(words $(HANDOFF_MODES)) modes); exit $$status

# The netlist with supplies holds the logical netlist's cells, every one with both
# supplies tied, and the LEF's pins as its ports.
handoff-check-netlists:
	mkdir -p $(CHECKS)
	python3 $(PROJECT_DIR)/scripts/check_netlists.py --netlist $(OUT)/$(DESIGN_NAME).v --pg-netlist $(OUT)/$(DESIGN_NAME)_pg.v \
		--lef $(OUT)/$(DESIGN_NAME).lef --module $(DESIGN_NAME) > $(CHECKS)/netlists.log 2>&1; \
	status=$$?; cat $(CHECKS)/netlists.log; \
	$(call record,netlists,$$(tail -1 $(CHECKS)/netlists.log)); exit $$status

# The cluster's netlist links with the partition's shipped LEF and models of the
# mode, and its shipped constraints time paths through every copy.
handoff-check-link-%:
	mkdir -p $(CHECKS)
	LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(call corner_view_libs,$*,slow)" NETLIST=$(OUT)/$(DESIGN_NAME).v \
		TOP=$(DESIGN_NAME) BLOCK=$(BLOCK_LEVEL) BLOCK_INSTANCES="$(BLOCK_INSTANCES)" SDC_IN=$(OUT)/$(DESIGN_NAME)_$*.sdc \
		$(LAYPNR) -exit -no_init -threads 2 $(PROJECT_DIR)/flow/common/check_link.tcl > $(CHECKS)/link_$*.log 2>&1; \
	status=$$?; warnings=$$($(call count_warnings,$(CHECKS)/link_$*.log)); [ "$$warnings" = 0 ] || status=1; \
	grep "^LINK" $(CHECKS)/link_$*.log; \
	$(call record,link-$*,$$(grep "^LINK" $(CHECKS)/link_$*.log | tail -1) with $$warnings warnings (exit $$status)); exit $$status

endif
