ROOT         := $(abspath $(CURDIR)/../..)
RTL          := $(ROOT)/rtl
BUILD        := $(ROOT)/build/unit
KIT_VERILOG  := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IVERILOG     := iverilog -g2012 -gno-specify -DFUNCTIONAL $(CURDIR)/timescale.v
CELLS        := -l $(KIT_VERILOG)/sg13g2_stdcell.v -l $(KIT_VERILOG)/sg13g2_io.v
RUN          := $(CURDIR)/run_test.sh

SRAM_MODEL_CORE := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODELS     := $(foreach size,2048x64 512x64 256x48,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SRAM_RTL        := $(RTL)/sram_2048x64.v $(RTL)/sram_512x64.v $(RTL)/sram_256x48.v $(RTL)/mbist_collar.v
SRAM_BENCH      := sram_tb.v sram_harness.v

TESTS := lint sram sram_stuck mbist_ctrl

.PHONY: all clean kit $(TESTS)

all: $(TESTS)
	@passed=$$(grep -c ' passed$$' $(BUILD)/results); \
	failed=$$(grep -c ' failed$$' $(BUILD)/results); \
	grep ' failed$$' $(BUILD)/results | sed 's/^/failing: /'; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(TESTS)) ]

# A missing kit file stops the run rather than letting a test pass without its models
kit:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results
	@for file in $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_io.v $(SRAM_MODEL_CORE) $(SRAM_MODELS); do \
	  [ -f $$file ] || { echo "missing kit file $$file"; exit 1; }; \
	done

# LINT
lint: kit
	@$(RUN) lint lint $(BUILD)/lint.log $(CURDIR)/lint.sh $(BUILD)/lint

# SRAM WRAPPERS AND COLLAR
sram: kit
	@$(RUN) sram sram $(BUILD)/sram.log sh -c '$(IVERILOG) -o $(BUILD)/sram.vvp $(SRAM_BENCH) $(SRAM_RTL) \
	  $(SRAM_MODELS) $(SRAM_MODEL_CORE) && vvp -n $(BUILD)/sram.vvp'

# The 512 x 64 macro is replaced by a model with one stuck cell, which the collar must report
sram_stuck: kit
	@$(RUN) sram_stuck sram $(BUILD)/sram_stuck.log sh -c '$(IVERILOG) -o $(BUILD)/sram_stuck.vvp $(SRAM_BENCH) \
	  stuck_sram_512x64.v $(SRAM_RTL) $(filter-out %512x64_c2_bm_bist.v,$(SRAM_MODELS)) $(SRAM_MODEL_CORE) && \
	  vvp -n $(BUILD)/sram_stuck.vvp +stuck_512x64'

# BIST CONTROLLER
mbist_ctrl: kit
	@$(RUN) mbist_ctrl mbist_ctrl $(BUILD)/mbist_ctrl.log sh -c '$(IVERILOG) -o $(BUILD)/mbist_ctrl.vvp mbist_ctrl_tb.v \
	  $(RTL)/mbist_ctrl.v $(RTL)/sync_2ff.v $(RTL)/clock_gate.v $(CELLS) && vvp -n $(BUILD)/mbist_ctrl.vvp'

clean:
	rm -rf $(BUILD)
