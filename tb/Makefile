SHELL := /bin/bash

ROOT := $(abspath $(CURDIR)/..)
BUILD ?= $(ROOT)/build/tb
BINARY := $(BUILD)/obj/Vphdp_tb
TEST ?= one_tile_n1
PLUSARGS ?=
PERIOD_NS ?= 11.7647
SEED ?= 1
JOBS ?= 3

# Every run starts from random register and memory contents drawn from SEED. RANDOM_START=0 starts
# from zeros, as sign-off's bench check does.
RANDOM_START ?= 1
START_ARGS := $(if $(filter 1,$(RANDOM_START)),+verilator+rand+reset+2)

TESTS := full_load two_ink idle failed_nozzles pass_boundary one_tile_n1 two_pages link_errors resets reset_crossings \
  reset_crossings_falling reset_crossings_both jtag mbist status_reset

BENCH := tb/phdp_tb.sv tb/link_sender.sv tb/head_monitor.sv tb/encoder_driver.sv tb/jtag_driver.sv
RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS := $(KIT)/sg13g2_stdcell.v $(KIT)/sg13g2_io.v \
  $(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ASSIGNIN -Wno-ZERODLY -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module phdp_tb -I$(ROOT) -j $(JOBS) -O2

# The bench's own lint, on the bench files alone: its processes use blocking assignments and
# initialised variables, and its scan buffers are wider than most registers.
LINT_FLAGS := --lint-only -Wall --timing -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET \
  -Wno-UNUSEDSIGNAL -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps -DFUNCTIONAL --top-module phdp_tb -I$(ROOT)

.PHONY: build run all bad lint clean

build: $(BINARY)

$(BINARY): $(addprefix $(ROOT)/,$(BENCH)) $(RTL)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o Vphdp_tb $(RTL) $(MODELS) $(BENCH) \
	  > $(BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(BUILD)/build.log; exit 1; }

# One run; the verdict is the last line before Verilator's closing report.
run: $(BINARY)
	cd $(ROOT) && $(BINARY) $(START_ARGS) +verilator+seed+$(SEED) +test=$(TEST) $(PLUSARGS) +period_ns=$(PERIOD_NS) \
	  > $(BUILD)/run.$(TEST).log 2>&1; \
	grep -v '^- ' $(BUILD)/run.$(TEST).log | tail -n 40; \
	test "$$(grep -v '^- ' $(BUILD)/run.$(TEST).log | grep -v '^FIGURE ' | tail -n 1)" = "BENCH PASS"

all: $(BINARY)
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  start=$$(date +%s.%N); \
	  if $(MAKE) -s run TEST=$$test > $(BUILD)/summary.$$test.log 2>&1; then \
	    verdict=pass; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  cpu=$$(grep -o 'cpu [0-9.]* s' $(BUILD)/run.$$test.log | tail -n 1); \
	  printf '%-16s %-5s %s\n' $$test $$verdict "$$cpu"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each row of the table is a run that breaks one of the bench's own checks. It must fail and
# print the message of that check.
BAD_RUNS := $(ROOT)/tests/cases/bench_bad_runs.txt

bad: $(BINARY)
	@status=0; \
	while IFS='|' read -r name plusargs message; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  name=$$(echo $$name); log=$(BUILD)/bad.$$name.log; \
	  (cd $(ROOT) && $(BINARY) $(START_ARGS) +verilator+seed+$(SEED) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1); \
	  message=$$(echo $$message); \
	  if grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "FAIL bad $$name: the run passed"; status=1; \
	  elif ! grep -qF "BENCH FAIL: $$message" $$log; then \
	    echo "FAIL bad $$name: the run failed without '$$message'"; status=1; \
	  else \
	    echo "PASS bad $$name: $$(grep -m 1 -F "BENCH FAIL: $$message" $$log)"; \
	  fi; \
	done < $(BAD_RUNS); \
	exit $$status

lint:
	cd $(ROOT) && verilator $(LINT_FLAGS) tb/lint.vlt $(RTL) $(MODELS) $(BENCH)

clean:
	rm -rf $(BUILD)/obj
