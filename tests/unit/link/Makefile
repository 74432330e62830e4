SHELL := /bin/bash

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/link
BUILD := $(ROOT)/build/link/unit
KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

UNITS := link_rx link_fifo packet_decoder config_regs
RTL := $(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(UNITS)) clock_gate.v sync_2ff.v reset_sync.v)

VERILATOR_FLAGS := -Wno-SPECIFYIGN --timescale 1ns/1ps $(HERE)/kit_cells.vlt
BENCH := $(BUILD)/obj_dir/link_tb

# Each fault run feeds the bench a bad input and must fail.
FAULTS := length credit

.PHONY: test bench run faults lint synth clean

test: lint run faults

bench: $(BENCH)

$(BENCH): $(RTL) $(HERE)/link_tb.sv $(HERE)/kit_cells.vlt
	mkdir -p $(BUILD)
	cd $(BUILD) && verilator --binary --timing -j 4 $(VERILATOR_FLAGS) \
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
	@for unit in $(UNITS); do \
	  verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module $$unit $(RTL) -v $(KIT_CELLS) || exit 1; \
	done
	@echo "PASS lint"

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
