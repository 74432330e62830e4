ROOT         := $(abspath $(CURDIR)/../..)
RTL          := $(ROOT)/rtl
BUILD        := $(ROOT)/build/unit
KIT_VERILOG  := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IVERILOG     := iverilog -g2012 -gno-specify -DFUNCTIONAL $(CURDIR)/timescale.v
CELLS        := -l $(KIT_VERILOG)/sg13g2_stdcell.v -l $(KIT_VERILOG)/sg13g2_io.v
RUN          := $(CURDIR)/run_test.sh
BSDL         := $(ROOT)/doc/phdp_chip.bsd

SRAM_MODEL_CORE := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODELS     := $(foreach size,2048x64 512x64 256x48,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SRAM_RTL        := $(RTL)/sram_2048x64.v $(RTL)/sram_512x64.v $(RTL)/sram_256x48.v $(RTL)/sram_port.v $(RTL)/mbist_collar.v
SRAM_BENCH      := sram_tb.v sram_harness.v
CTRL_RTL        := $(RTL)/sync_2ff.v $(RTL)/clock_gate.v
CHIP_RTL        := $(RTL)/phdp_chip.v $(RTL)/jtag_tap.v $(RTL)/sync_2ff.v $(RTL)/bsr_input_cell.v $(RTL)/bsr_output_cell.v

TESTS := lint sram sram_stuck sram_coupled mbist_ctrl tap
BITES := sram_bites sram_coupled_bites mbist_ctrl_bites tap_bites_idcode tap_bites_order tap_bites_fresh

.PHONY: all clean kit $(TESTS) $(BITES)

all: $(TESTS) $(BITES)
	@passed=$$(grep -c ' passed$$' $(BUILD)/results); \
	failed=$$(grep -c ' failed$$' $(BUILD)/results); \
	grep ' failed$$' $(BUILD)/results | sed 's/^/failing: /'; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(TESTS) $(BITES)) ]

# A missing kit file stops the run rather than letting a test pass without its models
kit:
	@mkdir -p $(BUILD)/bites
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

# Clearing one cell of the 512 x 64 macro sets a cell above it, a fault that only the final r0 of
# March C- finds.
COUPLED_MODELS := coupled_sram_512x64.v $(filter-out %512x64_c2_bm_bist.v,$(SRAM_MODELS)) $(SRAM_MODEL_CORE)

sram_coupled: kit
	@$(RUN) sram_coupled sram $(BUILD)/sram_coupled.log sh -c '$(IVERILOG) -o $(BUILD)/sram_coupled.vvp $(SRAM_BENCH) \
	  $(SRAM_RTL) $(COUPLED_MODELS) && vvp -n $(BUILD)/sram_coupled.vvp +stuck_512x64'

# BIST CONTROLLER
mbist_ctrl: kit
	@$(RUN) mbist_ctrl mbist_ctrl $(BUILD)/mbist_ctrl.log sh -c '$(IVERILOG) -o $(BUILD)/mbist_ctrl.vvp \
	  mbist_ctrl_tb.v $(RTL)/mbist_ctrl.v $(CTRL_RTL) $(CELLS) && vvp -n $(BUILD)/mbist_ctrl.vvp'

# TAP AND BOUNDARY REGISTER
# The bench takes its opcodes, IDCODE, IR capture and cell order from the BSDL: $(1) name, $(2) BSDL.
define tap_bench
mkdir -p $(BUILD)/$(1) && python3 bsdl_expect.py $(2) $(BUILD)/$(1)/bsdl_expect.vh && \
$(IVERILOG) -I $(BUILD)/$(1) -o $(BUILD)/$(1)/tap.vvp tap_tb.v $(CHIP_RTL) stub/phdp_core.v $(CELLS) && \
vvp -n $(BUILD)/$(1)/tap.vvp
endef

tap: kit
	@$(RUN) tap tap $(BUILD)/tap.log sh -c '$(call tap_bench,tap,$(BSDL))'

# CHECKS THAT MUST FAIL
# Each runs a bench on a known-bad input and passes only if that bench reports a failure.
sram_bites: kit
	@EXPECT=failure $(RUN) sram_bites sram $(BUILD)/sram_bites.log sh -c '$(IVERILOG) -o $(BUILD)/sram_bites.vvp \
	  $(SRAM_BENCH) $(SRAM_RTL) $(SRAM_MODELS) $(SRAM_MODEL_CORE) && vvp -n $(BUILD)/sram_bites.vvp +stuck_512x64'

# The collar's last element stops after its first read.
sram_coupled_bites: kit
	@sed "s/assign march_end = element_end \&\& (element == 3'd5);/assign march_end = (element == 3'd5);/" \
	  $(RTL)/mbist_collar.v >$(BUILD)/bites/mbist_collar.v
	@grep -q "assign march_end = (element == 3'd5);" $(BUILD)/bites/mbist_collar.v
	@EXPECT=failure $(RUN) sram_coupled_bites sram $(BUILD)/sram_coupled_bites.log sh -c '$(IVERILOG) \
	  -o $(BUILD)/sram_coupled_bites.vvp $(SRAM_BENCH) $(filter-out %/mbist_collar.v,$(SRAM_RTL)) \
	  $(BUILD)/bites/mbist_collar.v $(COUPLED_MODELS) && vvp -n $(BUILD)/sram_coupled_bites.vvp +stuck_512x64'

mbist_ctrl_bites: kit
	@sed "s/SETTLE_CYCLES = 3'd6/SETTLE_CYCLES = 3'd4/" $(RTL)/mbist_ctrl.v >$(BUILD)/bites/mbist_ctrl.v
	@EXPECT=failure $(RUN) mbist_ctrl_bites mbist_ctrl $(BUILD)/mbist_ctrl_bites.log sh -c '$(IVERILOG) \
	  -o $(BUILD)/mbist_ctrl_bites.vvp mbist_ctrl_tb.v $(BUILD)/bites/mbist_ctrl.v $(CTRL_RTL) $(CELLS) && \
	  vvp -n $(BUILD)/mbist_ctrl_bites.vvp'

tap_bites_idcode: kit
	@sed 's/"0101000001001000"/"0101000001001001"/' $(BSDL) >$(BUILD)/bites/idcode.bsd
	@EXPECT=failure $(RUN) tap_bites_idcode tap $(BUILD)/tap_bites_idcode.log \
	  sh -c '$(call tap_bench,bites/idcode,$(BUILD)/bites/idcode.bsd)'

tap_bites_order: kit
	@sed -e 's/^\(    "47 *(BC_4, \)link_data(15)/\1link_data(14)/' \
	  -e 's/^\(    "48 *(BC_4, \)link_data(14)/\1link_data(15)/' $(BSDL) >$(BUILD)/bites/order.bsd
	@EXPECT=failure $(RUN) tap_bites_order tap $(BUILD)/tap_bites_order.log \
	  sh -c '$(call tap_bench,bites/order,$(BUILD)/bites/order.bsd)'

# The fresh level reaches the TAP in test mode too, as in the release 1.2 RTL.
tap_bites_fresh: kit
	@mkdir -p $(BUILD)/bites/fresh
	@sed 's/assign snapshot_fresh_tap = snapshot_fresh || test_mode_pad;/assign snapshot_fresh_tap = snapshot_fresh;/' \
	  $(RTL)/phdp_chip.v >$(BUILD)/bites/fresh/phdp_chip.v
	@grep -q 'assign snapshot_fresh_tap = snapshot_fresh;' $(BUILD)/bites/fresh/phdp_chip.v
	@EXPECT=failure $(RUN) tap_bites_fresh tap $(BUILD)/tap_bites_fresh.log sh -c 'mkdir -p $(BUILD)/bites/fresh && \
	  python3 bsdl_expect.py $(BSDL) $(BUILD)/bites/fresh/bsdl_expect.vh && \
	  $(IVERILOG) -I $(BUILD)/bites/fresh -o $(BUILD)/bites/fresh/tap.vvp tap_tb.v \
	  $(BUILD)/bites/fresh/phdp_chip.v $(filter-out %/phdp_chip.v,$(CHIP_RTL)) stub/phdp_core.v $(CELLS) && \
	  vvp -n $(BUILD)/bites/fresh/tap.vvp'
	@grep -q '^FAIL fresh level held off the TAP in test mode' $(BUILD)/tap_bites_fresh.log || \
	  { echo "tap_bites_fresh: the test-mode check did not fail"; exit 1; }

clean:
	rm -rf $(BUILD)
