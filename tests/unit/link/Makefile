SHELL := /bin/bash

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/link
BUILD := $(ROOT)/build/link/unit
KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(foreach size,2048x64 512x64 256x48,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNITS := link_rx link_fifo packet_decoder config_regs
RTL := $(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(UNITS)) clock_gate.v sync_2ff.v reset_sync.v)

VERILATOR_FLAGS := -Wno-SPECIFYIGN --timescale 1ns/1ps $(HERE)/kit_cells.vlt
BENCH := $(BUILD)/obj_dir/link_tb

# The core smoke run takes every unit but the chip top, the TAP and the boundary cells.
CORE_RTL := $(filter-out $(ROOT)/rtl/phdp_chip.v $(ROOT)/rtl/jtag_tap.v $(wildcard $(ROOT)/rtl/bsr_*.v), \
              $(sort $(wildcard $(ROOT)/rtl/*.v)))
SMOKE := $(BUILD)/core_obj/core_smoke_tb

# Each fault run feeds the bench a bad input and must fail.
FAULTS := length credit

.PHONY: test bench run faults lint lint-core smoke synth clean

test: lint run faults

bench: $(BENCH)

# The bench is compiled without optimisation: its run takes under a second and the C++ build dominates.
$(BENCH): $(RTL) $(HERE)/link_tb.sv $(HERE)/kit_cells.vlt
	mkdir -p $(BUILD)
	cd $(BUILD) && verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(VERILATOR_FLAGS) \
	  --x-assign unique --x-initial unique --top-module link_tb -o link_tb \
	  $(HERE)/link_tb.sv $(RTL) -v $(KIT_CELLS) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

run: $(BENCH)
	$(BENCH) +verilator+rand+reset+2 +verilator+seed+7

faults: $(BENCH)
	@for fault in $(FAULTS); do \
	  if $(BENCH) +verilator+rand+reset+2 +fault=$$fault > $(BUILD)/fault_$$fault.log 2>&1; then \
	    echo "FAIL fault $$fault: the bench passed a bad input"; exit 1; \
	  else \
	    echo "PASS fault $$fault: the bench failed as it should"; grep -m 3 "error at\|^FAIL" $(BUILD)/fault_$$fault.log; \
	  fi; \
	done

lint:
	@mkdir -p $(BUILD)
	@for unit in $(UNITS); do \
	  verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module $$unit $(RTL) -v $(KIT_CELLS) || exit 1; \
	  yosys -q -l $(BUILD)/yosys_lint_$$unit.log -p "read_liberty -lib $(KIT_LIB); \
	    read_slang $(RTL) --top $$unit; synth -top $$unit; check -assert" > /dev/null 2>&1 || \
	    { grep -i error $(BUILD)/yosys_lint_$$unit.log; exit 1; }; \
	done
	@echo "PASS lint"

lint-core:
	@verilator --lint-only -Wall $(VERILATOR_FLAGS) -DFUNCTIONAL --top-module phdp_core $(CORE_RTL) \
	  -v $(KIT_CELLS) $(foreach model,$(SRAM_MODELS),-v $(model))
	@echo "PASS lint-core"

$(SMOKE): $(CORE_RTL) $(HERE)/core_smoke_tb.sv $(HERE)/kit_cells.vlt
	@mkdir -p $(BUILD)
	@verilator --binary --timing -j 4 $(VERILATOR_FLAGS) -DFUNCTIONAL --Mdir $(BUILD)/core_obj \
	  --x-assign unique --x-initial unique --top-module core_smoke_tb -o core_smoke_tb \
	  $(HERE)/core_smoke_tb.sv $(CORE_RTL) -v $(KIT_CELLS) $(foreach model,$(SRAM_MODELS),-v $(model)) \
	  > $(BUILD)/core_build.log 2>&1 || { grep -m 20 '%Error' $(BUILD)/core_build.log; exit 1; }

# The smoke run must also fail when the pixel packet is one word short.
smoke: $(SMOKE)
	$(SMOKE) +verilator+rand+reset+2 +verilator+seed+3
	@if $(SMOKE) +verilator+rand+reset+2 +fault=pixels > $(BUILD)/smoke_fault.log 2>&1; then \
	  echo "FAIL smoke fault: a short pixel packet passed"; exit 1; \
	else \
	  echo "PASS smoke fault: the run failed as it should"; grep -m 3 "error at\|^FAIL" $(BUILD)/smoke_fault.log; \
	fi

synth:
	mkdir -p $(BUILD)
	@for unit in $(UNITS); do \
	  yosys -q -l $(BUILD)/synth_$$unit.log -p "read_liberty -lib $(KIT_LIB); read_verilog -sv $(RTL); \
	    synth -flatten -top $$unit; clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4; \
	    dfflibmap -liberty $(KIT_LIB); abc -liberty $(KIT_LIB) -D 10000; opt_clean; stat -liberty $(KIT_LIB)" \
	    > /dev/null || exit 1; \
	  echo "$$unit: $$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(BUILD)/synth_$$unit.log | tail -1 | awk '{print $$1}') cells"; \
	done

clean:
	rm -rf $(BUILD)
