SHELL := /bin/bash

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/unit/backend
BUILD := $(ROOT)/build/backend/unit

KIT          := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS    := $(KIT)/verilog/sg13g2_stdcell.v
KIT_LIBERTY  := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach size,512x64 256x48,$(KIT)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  := $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNITS  := print_backend mask_unit nozzle_table dot_ring head_serializer fire_timer
SHARED := clock_gate sync_2ff sram_512x64 sram_256x48 sram_port mbist_collar
RTL    := $(foreach unit,$(UNITS) $(SHARED),$(ROOT)/rtl/$(unit).v)

VERILATOR_FLAGS := -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL $(HERE)/kit_models.vlt
BENCH := $(BUILD)/obj_dir/backend_tb
RUN   := $(BENCH) +verilator+rand+reset+2 +verilator+seed+5

.PHONY: test lint run run_stall run_aligned broken_rule clean

test: lint run run_stall run_aligned broken_rule

# LINT
lint:
	@mkdir -p $(BUILD)
	@for unit in $(UNITS); do \
	  verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module $$unit $(RTL) -v $(KIT_CELLS) \
	    $(foreach model,$(SRAM_MODELS),-v $(model)) > $(BUILD)/lint_$$unit.log 2>&1 || \
	    { grep '^%' $(BUILD)/lint_$$unit.log; exit 1; }; \
	done
	@yosys -q -l $(BUILD)/yosys_lint.log -p "$(foreach lib,$(KIT_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog -sv $(RTL); synth -top print_backend; check -assert" > /dev/null 2>&1 || \
	  { grep -i error $(BUILD)/yosys_lint.log; exit 1; }
	@echo "PASS lint"

# BENCH
$(BENCH): $(RTL) $(HERE)/backend_tb.sv $(HERE)/kit_models.vlt
	@mkdir -p $(BUILD)
	@cd $(BUILD) && verilator --binary --timing --no-sched-zero-delay --assert -j 4 -O1 $(VERILATOR_FLAGS) \
	  --x-assign unique --x-initial unique --top-module backend_tb -o backend_tb \
	  $(HERE)/backend_tb.sv $(RTL) -v $(KIT_CELLS) $(foreach model,$(SRAM_MODELS),-v $(model)) \
	  > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

$(BUILD)/data/expected.txt: $(HERE)/golden.py
	@mkdir -p $(BUILD)/data
	@python3 $(HERE)/golden.py generate $(BUILD)/data

run: $(BENCH) $(BUILD)/data/expected.txt
	@$(RUN) +data=$(BUILD)/data > $(BUILD)/run.log 2>&1 || { tail -20 $(BUILD)/run.log; exit 1; }
	@python3 $(HERE)/golden.py check $(BUILD)/data

# The same jobs with the lanes stalled in a fifth of the cycles and the encoder near full rate, so that columns
# also wait for their tile
run_stall: $(BENCH) $(BUILD)/data/expected.txt
	@mkdir -p $(BUILD)/stall
	@cp $(BUILD)/data/*.hex $(BUILD)/data/expected.txt $(BUILD)/stall
	@$(RUN) +data=$(BUILD)/stall +stall=20 +encoder_ns=4600 > $(BUILD)/stall_run.log 2>&1 || { tail -20 $(BUILD)/stall_run.log; exit 1; }
	@python3 $(HERE)/golden.py check $(BUILD)/stall

# All four lanes start their rows in the same cycle, the worst case for the mask lookups and the ring gather
run_aligned: $(BENCH) $(BUILD)/data/expected.txt
	@mkdir -p $(BUILD)/aligned
	@cp $(BUILD)/data/*.hex $(BUILD)/data/expected.txt $(BUILD)/aligned
	@$(RUN) +data=$(BUILD)/aligned +stagger=0 > $(BUILD)/aligned_run.log 2>&1 || \
	  { tail -20 $(BUILD)/aligned_run.log; exit 1; }
	@python3 $(HERE)/golden.py check $(BUILD)/aligned

# The reference with d_m - 1 tried before d_m + 1 must disagree with the RTL.
broken_rule: $(BENCH)
	@mkdir -p $(BUILD)/broken
	@python3 $(HERE)/golden.py generate $(BUILD)/broken --broken-rule
	@$(RUN) +data=$(BUILD)/broken > $(BUILD)/broken_run.log 2>&1 || true
	@if python3 $(HERE)/golden.py check $(BUILD)/broken > $(BUILD)/broken_check.log; then \
	  echo "FAIL broken_rule: the check passed a reference with the wrong search order"; exit 1; \
	else \
	  echo "PASS broken_rule: the check caught the wrong search order"; head -2 $(BUILD)/broken_check.log; \
	fi

clean:
	rm -rf $(BUILD)
