ROOT  := $(abspath ../../..)
LANES ?= 4
SEED  ?= 1
BUILD ?= $(ROOT)/build/encoder/unit_lanes$(LANES)

RTL := $(ROOT)/tb/models/fakeram_256x64.v \
       $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       $(ROOT)/rtl/common/tbl_sram.v \
       $(ROOT)/rtl/common/clock_gate.v \
       $(ROOT)/rtl/part/column_map.v \
       $(ROOT)/rtl/part/sched_seq.v \
       $(ROOT)/rtl/part/shift_lane.v \
       $(ROOT)/rtl/part/core_solve.v \
       $(ROOT)/rtl/part/encoder.v

SIM := $(BUILD)/obj_dir/Vtb_encoder

.PHONY: all run lint clean

all: run

$(SIM): $(RTL) tb_encoder.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -GLANES=$(LANES) \
	    --top-module tb_encoder -Mdir $(BUILD)/obj_dir $(RTL) tb_encoder.sv

$(BUILD)/cases.hex: make_cases.py $(ROOT)/model/schedule.py
	python3 make_cases.py --out $(BUILD) --seed $(SEED) --lanes $(LANES)

lint:
	verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -GLANES=$(LANES) --top-module encoder $(RTL)

run: $(SIM) $(BUILD)/cases.hex
	$(SIM) +cases=$(BUILD) +verilator+seed+$(SEED) > $(BUILD)/sim.log
	grep -E "^encode cycles|^encoder:" $(BUILD)/sim.log
	grep -q "blocks passed" $(BUILD)/sim.log

clean:
	rm -rf $(BUILD)
