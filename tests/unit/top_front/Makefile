RTL := ../../../rtl
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BUILD ?= $(abspath ../../../build)/top_front/unit
PYTHON ?= python3

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
SOURCES := tb_top_front.sv $(RTL)/top/in_port.v $(RTL)/top/tb_params.v $(RTL)/top/param_divider.v \
	$(RTL)/top/dispatcher.v $(RTL)/top/staging_buffer.v $(RTL)/top/order_queue.v \
	$(RTL)/common/skid_buffer.v $(RTL)/common/sync_fifo.v $(RTL)/common/reset_sync.v \
	$(RTL)/common/clock_gate.v $(KIT_CELLS)

.PHONY: all build mixed stall workload control

all: mixed stall workload control

build: $(BUILD)/Vtb_top_front

$(BUILD)/Vtb_top_front: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module tb_top_front -o ../Vtb_top_front $(SOURCES)

# Sinks always ready and credits back at once, so each pair is used strictly in turn.
mixed: build
	$(PYTHON) front_vectors.py make --seed 1 --count 40 --beats $(BUILD)/mixed.hex > $(BUILD)/mixed.count
	$(BUILD)/Vtb_top_front +beats=$(BUILD)/mixed.hex +count=$$(cat $(BUILD)/mixed.count) +log=$(BUILD)/mixed.log
	$(PYTHON) front_vectors.py check --seed 1 --count 40 --log $(BUILD)/mixed.log --alternate

# Slow sinks, gaps in the input and credits held back, so partitions run out of slots.
stall: build
	$(PYTHON) front_vectors.py make --seed 2 --count 40 --gaps --beats $(BUILD)/stall.hex > $(BUILD)/stall.count
	$(BUILD)/Vtb_top_front +beats=$(BUILD)/stall.hex +count=$$(cat $(BUILD)/stall.count) +log=$(BUILD)/stall.log \
		+sink=60 +order=70 +credit_delay=3000 +verilator+seed+2
	$(PYTHON) front_vectors.py check --seed 2 --count 40 --gaps --log $(BUILD)/stall.log

# Forty workload packets with the sinks always ready, for the input rate.
workload: build
	$(PYTHON) front_vectors.py make --workload --count 40 --beats $(BUILD)/workload.hex > $(BUILD)/workload.count
	$(BUILD)/Vtb_top_front +beats=$(BUILD)/workload.hex +count=$$(cat $(BUILD)/workload.count) +log=$(BUILD)/workload.log
	$(PYTHON) front_vectors.py check --workload --count 40 --log $(BUILD)/workload.log --alternate

CONTROL_SOURCES := tb_top_control.sv $(RTL)/top/ctl_master.v $(RTL)/top/cluster_regs.v \
	$(RTL)/common/bit_sync.v $(RTL)/common/reset_sync.v

control: $(CONTROL_SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/control --top-module tb_top_control -o ../Vtb_top_control $(CONTROL_SOURCES)
	$(BUILD)/Vtb_top_control
