RTL := ../../../rtl
MODELS := ../../../tb/models
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUILD ?= $(abspath ../../../build)/part_rtl/unit
COLUMN_MAP ?= $(RTL)/part/column_map.v
SPACING ?= 0
RATE_BLOCKS ?= 12

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: all col_packer ctl_slave smoke rate reset idle

# A run passes only when its log ends in a PASS line and holds no FAIL line.
PASSED = sh -c 'cat "$$0"; ! grep -q FAIL "$$0" && grep -q "^PASS" "$$0"'

all: col_packer ctl_slave smoke reset

col_packer:
	mkdir -p $(BUILD)/col_packer
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/col_packer --top-module tb_col_packer \
		tb_col_packer.sv $(RTL)/part/col_packer.v $(COLUMN_MAP) $(RTL)/common/clock_gate.v $(KIT_CELLS)
	$(BUILD)/col_packer/Vtb_col_packer > $(BUILD)/col_packer.log
	$(PASSED) $(BUILD)/col_packer.log

ctl_slave:
	mkdir -p $(BUILD)/ctl_slave
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/ctl_slave --top-module tb_ctl_slave \
		tb_ctl_slave.sv $(RTL)/part/ctl_slave.v $(RTL)/common/bit_sync.v
	$(BUILD)/ctl_slave/Vtb_ctl_slave > $(BUILD)/ctl_slave.log
	$(PASSED) $(BUILD)/ctl_slave.log

smoke:
	mkdir -p $(BUILD)/smoke/obj
	python3 make_smoke.py --out $(BUILD)/smoke
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/smoke/obj -I$(BUILD)/smoke --top-module tb_part_smoke \
		tb_part_smoke.sv $(wildcard $(RTL)/common/*.v) $(wildcard $(RTL)/part/*.v) $(wildcard $(MODELS)/*.v) $(KIT_CELLS)
	$(BUILD)/smoke/obj/Vtb_part_smoke +smoke=$(BUILD)/smoke > $(BUILD)/smoke.log
	$(PASSED) $(BUILD)/smoke.log

# maximum blocks with the return always ready, SPACING cycles apart (0 for back to back)
rate:
	mkdir -p $(BUILD)/rate/obj
	python3 make_smoke.py --rate $(RATE_BLOCKS) --out $(BUILD)/rate
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/rate/obj -I$(BUILD)/rate --top-module tb_part_smoke \
		tb_part_smoke.sv $(wildcard $(RTL)/common/*.v) $(wildcard $(RTL)/part/*.v) $(wildcard $(MODELS)/*.v) $(KIT_CELLS)
	$(BUILD)/rate/obj/Vtb_part_smoke +smoke=$(BUILD)/rate +ready=100 +spacing=$(SPACING)

# the smoke blocks again after a core reset in the middle of traffic
reset: smoke
	$(BUILD)/smoke/obj/Vtb_part_smoke +smoke=$(BUILD)/smoke +reset_mid > $(BUILD)/reset.log
	$(PASSED) $(BUILD)/reset.log

# STATUS.IDLE read in every cycle around the return of a block; the sign-off command runs the
# same bench as an extra bench of the partition
idle:
	mkdir -p $(BUILD)/idle/obj
	python3 make_smoke.py --idle --out $(BUILD)/idle
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/idle/obj --top-module tb_part_idle \
		tb_part_idle.sv $(wildcard $(RTL)/common/*.v) $(wildcard $(RTL)/part/*.v) $(wildcard $(MODELS)/*.v) $(KIT_CELLS)
	$(BUILD)/idle/obj/Vtb_part_idle +idle=$(BUILD)/idle > $(BUILD)/idle.log
	cat $(BUILD)/idle.log
	! grep -q FAIL $(BUILD)/idle.log && grep -q "^BENCH PASS" $(BUILD)/idle.log
