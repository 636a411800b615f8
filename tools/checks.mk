ifeq ($(LEVEL),)

CHECK_TARGETS := $(foreach level,$(LEVELS),$(level)-scan-sim $(level)-xcheck)

.PHONY: $(CHECK_TARGETS) scan-sim xcheck
$(CHECK_TARGETS):
	$(MAKE) -f $(TOOLS_DIR)/tools.mk LEVEL=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

scan-sim: $(addsuffix -scan-sim,$(LEVELS))
xcheck: $(addsuffix -xcheck,$(LEVELS))

# SINGLE-BLOCK RATES OVER RV
# The testbench's single_blocks run on the phases of tests/cases/open, with rv
# other than 0. The sign-off bench holds its twelve runs, so this one stands outside it.
.PHONY: single-block-rv
RV_DIR := $(PROJECT_DIR)/build/single_block_rv
single-block-rv: vectors
	mkdir -p $(RV_DIR)
	cd $(PROJECT_DIR) && $(POPPY) sim --threads 2 --timescale 1ns/1ps -DFUNCTIONAL $(RTL) $(KIT_CELLS) $(SRAM_MODELS) \
		tb/balsam_tb.sv --top balsam_tb +test=single_blocks_rv +period_ns=0.714 > $(RV_DIR)/sim.log 2>&1; \
		status=$$?; grep -E "^phase .* per cycle|ERROR|BENCH" $(RV_DIR)/sim.log; \
		[ $$status -eq 0 ] && [ "$$(grep -E '^BENCH' $(RV_DIR)/sim.log | tail -1)" = "BENCH PASS" ]

else

OPENROAD    ?= openroad
CHECK_DIR   ?= $(BUILD_DIR)/checks
CHECK_SIM    = $(POPPY) sim --threads 2
CHECK_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_SRAMS := $(sort $(wildcard $(PROJECT_DIR)/tb/models/*.v))

# The kit has RVT models only, and the thresholds share their function, so every
# cell of a netlist copy is renamed to its RVT twin before simulation.
TO_RVT = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

.PHONY: scan-sim xcheck xcheck-rtl xcheck-netlist

# SCAN SHIFT
# The netlist is written from the placed DEF, after stitching. BREAK_CHAIN=N skips
# one flop of chain N in the simulated copy, to see the check fail.
SCAN_DEF     ?= $(PLACED_DEF)
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_NETLIST := $(SCAN_DIR)/$(DESIGN_NAME)_placed.v
SCAN_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO_LEFS) $(ADDITIONAL_LEFS)
SCAN_LISTING ?= $(wildcard $(REPORTS)/scan_chains.txt)

$(SCAN_NETLIST): $(SCAN_DEF)
	mkdir -p $(SCAN_DIR)
	LEF_FILES="$(SCAN_LEFS)" DEF_IN=$(SCAN_DEF) VERILOG_OUT=$@ \
		$(OPENROAD) -exit -no_init -threads 2 $(PROJECT_DIR)/scripts/write_netlist.tcl \
		> $(SCAN_DIR)/write_netlist.log 2>&1 || (tail -20 $(SCAN_DIR)/write_netlist.log; exit 1)

scan-sim: $(SCAN_NETLIST)
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --lef $(SCAN_LEFS) \
		--chains $(SCAN_CHAINS) --clocks $(SCAN_CHAIN_CLOCKS) \
		$(if $(SCAN_LISTING),--listing $(SCAN_LISTING)) \
		$(if $(SYNTH_BLACKBOXES),--black-box $(SYNTH_BLACKBOXES)) \
		--models $(CHECK_CELLS) $(CHECK_SRAMS) \
		--simulator "$(CHECK_SIM) -nospecify" --work $(SCAN_DIR)/run \
		$(if $(BREAK_CHAIN),--break-chain $(BREAK_CHAIN))

# RESET CHECK
# Four-state runs from an unknown start, on the RTL and on the synthesized netlist
# (XCHECK_NETLIST, empty to skip). At the cluster both runs take the partitions
# as RTL, since the top's netlist leaves them as boxes.
XCHECK_DIR     := $(CHECK_DIR)/xcheck
XCHECK_TB      := $(PROJECT_DIR)/tests/xcheck/xcheck_tb.sv $(PROJECT_DIR)/tests/xcheck/xcheck_sram_probe.sv
XCHECK_GATE    := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_NETLIST ?= $(NETLIST)

ifeq ($(LEVEL),balsam_cluster)
XCHECK_BLOCKS  := $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v $(PROJECT_DIR)/rtl/part/*.v))
XCHECK_RTL     := $(XCHECK_BLOCKS) $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v))
XCHECK_DEFINES := -DXCHECK_CLUSTER
else
XCHECK_BLOCKS  :=
XCHECK_RTL     := $(VERILOG_FILES)
XCHECK_DEFINES :=
endif

xcheck: xcheck-rtl $(if $(XCHECK_NETLIST),xcheck-netlist)

xcheck-rtl:
	rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	cd $(XCHECK_DIR)/rtl && $(CHECK_SIM) $(XCHECK_DEFINES) $(XCHECK_RTL) $(XCHECK_GATE) $(CHECK_SRAMS) \
		$(XCHECK_TB) --top xcheck_tb > sim.log 2>&1; status=$$?; \
		grep -E "^(UNKNOWN|xcheck)" sim.log || tail -20 sim.log; exit $$status

xcheck-netlist: $(XCHECK_NETLIST)
	rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	$(TO_RVT) $(XCHECK_NETLIST) > $(XCHECK_DIR)/netlist/netlist.v
	cd $(XCHECK_DIR)/netlist && $(CHECK_SIM) -nospecify $(XCHECK_DEFINES) $(CHECK_CELLS) netlist.v \
		$(XCHECK_BLOCKS) $(CHECK_SRAMS) $(XCHECK_TB) --top xcheck_tb > sim.log 2>&1; status=$$?; \
		grep -E "^(UNKNOWN|xcheck)" sim.log || tail -20 sim.log; exit $$status

endif
