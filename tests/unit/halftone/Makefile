SHELL := /bin/bash

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/tests/unit/halftone
BUILD := $(ROOT)/build/halftone/unit

KIT          := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS    := $(KIT)/verilog/sg13g2_stdcell.v
KIT_LIBERTY  := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach size,2048x64 512x64,$(KIT)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  := $(SRAM_VERILOG)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNITS  := halftone_engine pixel_stage job_sequencer ed_lane bank_xbar error_bank seam_store
SHARED := clock_gate sram_2048x64 sram_512x64 sram_port mbist_collar
RTL    := $(foreach unit,$(UNITS) $(SHARED),$(ROOT)/rtl/$(unit).v)

VERILATOR_FLAGS := -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL $(HERE)/kit_models.vlt
BENCH := $(BUILD)/obj_dir/halftone_tb
RUN   := $(BENCH) +verilator+rand+reset+2 +verilator+seed+7

.PHONY: test kit lint run broken_kernel synth clean

test: lint run broken_kernel

# A missing kit file stops the run rather than letting the bench pass without its models.
kit:
	@for file in $(KIT_CELLS) $(SRAM_MODELS) $(KIT_LIBERTY); do \
	  [ -f $$file ] || { echo "missing kit file $$file"; exit 1; }; \
	done

# LINT
lint: kit
	@for unit in $(UNITS); do \
	  verilator --lint-only --quiet -Wall $(VERILATOR_FLAGS) --top-module $$unit $(RTL) -v $(KIT_CELLS) \
	    $(foreach model,$(SRAM_MODELS),-v $(model)) || exit 1; \
	done
	@mkdir -p $(BUILD)
	@yosys -q -l $(BUILD)/yosys_lint.log -p "$(foreach lib,$(KIT_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog -sv $(RTL); synth -top halftone_engine; check -assert" > /dev/null 2>&1 || \
	  { grep -i -B2 -A2 'error\|warning' $(BUILD)/yosys_lint.log; exit 1; }
	@echo "PASS lint"

# BENCH
$(BENCH): $(RTL) $(HERE)/halftone_tb.sv $(HERE)/kit_models.vlt
	@mkdir -p $(BUILD)
	@cd $(BUILD) && verilator --binary --timing --assert -j 4 -O1 $(VERILATOR_FLAGS) \
	  --x-assign unique --x-initial unique --top-module halftone_tb -o halftone_tb \
	  $(HERE)/halftone_tb.sv $(RTL) -v $(KIT_CELLS) $(foreach model,$(SRAM_MODELS),-v $(model)) \
	  > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

$(BUILD)/data/expected.txt: $(HERE)/golden.py
	@mkdir -p $(BUILD)/data
	@python3 $(HERE)/golden.py generate $(BUILD)/data

run: kit $(BENCH) $(BUILD)/data/expected.txt
	@$(RUN) +data=$(BUILD)/data > $(BUILD)/run.log 2>&1 || { tail -20 $(BUILD)/run.log; exit 1; }
	@python3 $(HERE)/golden.py check $(BUILD)/data

# A reference with the tile's first column taking 5/16 of the up term must disagree with the RTL.
broken_kernel: kit $(BENCH)
	@mkdir -p $(BUILD)/broken
	@python3 $(HERE)/golden.py generate $(BUILD)/broken --broken-kernel
	@$(RUN) +data=$(BUILD)/broken > $(BUILD)/broken_run.log 2>&1 || true
	@if python3 $(HERE)/golden.py check $(BUILD)/broken > $(BUILD)/broken_check.log; then \
	  echo "FAIL broken_kernel: the check passed a reference with the wrong up weight"; exit 1; \
	else \
	  echo "PASS broken_kernel: the check caught the wrong up weight"; head -2 $(BUILD)/broken_check.log | sed "s/^/  caught: /"; \
	fi

# TRIAL SYNTHESIS
# Maps the block flat at the slow corner with the flow's clock gating of enable flops, reports cells and
# area, then times the lane recursion and the worst register paths with an ideal clock.
SYNTH_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

synth: kit
	@mkdir -p $(BUILD)/synth
	@yosys -q -l $(BUILD)/synth/yosys.log -p "$(foreach lib,$(KIT_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog -sv -noassert $(RTL); synth -top halftone_engine -flatten; \
	  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4; \
	  dfflibmap -liberty $(SYNTH_LIB); abc -D 11765 -liberty $(SYNTH_LIB); opt_clean; \
	  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; delete t:\$$scopeinfo; autoname; \
	  tee -o $(BUILD)/synth/stat.txt stat $(foreach lib,$(KIT_LIBERTY),-liberty $(lib)); \
	  write_verilog -noattr $(BUILD)/synth/halftone_engine.v" > /dev/null
	@sed -i 's/ wire signed / wire /' $(BUILD)/synth/halftone_engine.v
	@grep -E "cells$$|Chip area|sequential" $(BUILD)/synth/stat.txt
	@NETLIST=$(BUILD)/synth/halftone_engine.v sta -no_splash -exit $(HERE)/recursion_sta.tcl > $(BUILD)/synth/sta.log 2>&1
	@grep -E "^Startpoint|^Endpoint|data arrival time$$|slack \(" $(BUILD)/synth/sta.log | head -4
	@grep -m 3 -E "\((MET|VIOLATED)\)$$" $(BUILD)/synth/sta.log

clean:
	rm -rf $(BUILD)
