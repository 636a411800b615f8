ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rate_matcher
CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := $(ROOT)/rtl/common/sync_fifo.v \
       $(ROOT)/rtl/common/clock_gate.v \
       $(ROOT)/rtl/part/column_map.v \
       $(sort $(wildcard $(ROOT)/rtl/part/rm_*.v)) \
       $(ROOT)/rtl/part/rate_matcher.v

# name, generator mode, seed, cases, refusal percent, stall percent, encoder delay,
# ready phase, reset cycle
RUNS := random_clean:random:1:300:0:0:0:0:0 \
        random_busy:random:2:300:50:30:100:0:0 \
        random_heavy:random:3:200:85:70:300:0:0 \
        random_phase:random:7:200:30:0:50:40:0 \
        reset_mid:random:11:100:30:20:50:0:1500 \
        rate_z384:rate384:4:24:0:0:0:0:0 \
        rate_z384_busy:rate384:8:24:30:0:0:0:0 \
        rate_z384_pair:rate384:9:24:0:0:0:89:0 \
        rate_z384_pair_busy:rate384:10:24:30:0:0:89:0 \
        rate_z128:rate128:5:24:0:0:0:0:0 \
        rate_z16:rate16:6:24:0:0:0:0:0 \
        row_carry:row_carry:12:24:0:0:0:0:0 \
        row_carry_busy:row_carry:13:24:30:20:50:0:0

.PHONY: all run verilator lint clean

all: run

-include $(ROOT)/tools/tools.mk

# The team simulator compiles and runs in one command. Without it the runs fall back to the
# Verilator build, which the sign-off bench also uses.
VERILATOR_SIM := $(BUILD)/obj_dir/Vtb_rate_matcher
SIMULATE      ?= $(if $(SIM_RUN),$(SIM_RUN) --top tb_rate_matcher $(CELLS) $(RTL) $(CURDIR)/tb_rate_matcher.sv,$(VERILATOR_SIM))

$(VERILATOR_SIM): $(RTL) tb_rate_matcher.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-WIDTHEXPAND \
	    --top-module tb_rate_matcher -Mdir $(BUILD)/obj_dir \
	    $(CELLS) $(RTL) tb_rate_matcher.sv

run: $(if $(SIM_RUN),,$(VERILATOR_SIM))
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	@for spec in $(RUNS); do \
	    set -- $$(echo $$spec | tr ':' ' '); \
	    dir=$(BUILD)/$$1; mkdir -p $$dir; \
	    python3 gen_cases.py --mode $$2 --seed $$3 --count $$4 --out $$dir || exit 1; \
	    ( cd $$dir && $(SIMULATE) $$(cat plusargs) +refuse=$$5 +stall=$$6 +done_delay=$$7 \
	        +phase=$$8 +reset_at=$$9 > sim.log 2>&1 ); \
	    echo "$$1: $$(grep -E '^beats' $$dir/sim.log) | $$(grep -E 'passed' $$dir/sim.log)" \
	        | tee -a $(BUILD)/results.txt; \
	done
	@awk -F'rate_matcher: ' '/rate_matcher:/ {split($$2, a, " "); p += a[1]; f += a[3]} \
	    END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}' $(BUILD)/results.txt

verilator: $(VERILATOR_SIM)
	$(MAKE) run SIMULATE=$(VERILATOR_SIM) SIM_RUN=

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-MULTITOP \
	    --top-module rate_matcher $(CELLS) $(RTL)

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/results.txt
