SHELL := /bin/bash

ROOT  := $(abspath $(CURDIR)/../..)
RTL   := $(ROOT)/rtl
BUILD := $(ROOT)/build/formal
SBY   := sby -f -j 2

PROOFS := stage_enable_reset serializer_reads
BITES  := stage_enable_reset_bites serializer_reads_bites ring_extra_read_bites pass_log2n_reload_bites

# Not decided: the dot ring proof passes, but it assumes that no ring read comes while memory 0's collar
# holds the macro, which nothing proves yet (see its constraints). The start_pass_log2n proof likewise
# assumes that the pass context stays while a captured job waits for its launch.
OPEN := ring_extra_read pass_log2n_reload

.PHONY: all proofs bites open clean $(PROOFS) $(BITES) $(OPEN)

all: proofs bites

proofs: $(PROOFS)

bites: $(BITES)

open: $(OPEN)

MODELS := $(CURDIR)/models/cells.v $(CURDIR)/models/macros.v

# $(1) proof, $(2) gold module, $(3) files that elaborate it, $(4) extra free inputs of the miter,
# $(5) outputs that the proof's constraints compare, $(6) further options of miter.py
define miter_inputs
$(BUILD)/$(1)/ports.json: $(3)
	mkdir -p $$(@D)
	yosys -q -p 'read_slang --ignore-assertions --top $(2) $(MODELS) $(3); write_json $$@'

$(BUILD)/$(1)/miter.sv: $(BUILD)/$(1)/ports.json miter.py Makefile
	python3 miter.py --json $$< --gold $(2) --mutant $(2)_mutant --include constraints.svh \
	  $(foreach f,$(4),--free $(f)) $(foreach f,$(5),--skip $(f)) $(6) --output $$@
endef

# A proof passes only when SBY ends with PASS; FAIL, UNKNOWN, a time-out or an error fails the target.
define run_proof
	rm -rf $(BUILD)/$(1)/sby
	cd $(2) && $(SBY) -d $(BUILD)/$(1)/sby proof.sby > $(BUILD)/$(1)/sby.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/$(1)/sby.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(BUILD)/$(1)/sby/status
endef

# A proof must fail once on a mutation that its boundary shows. $(1) proof, $(2) case under tests/cases
# that writes the bad mutant, $(3) the mutant's file name, $(4) its source, $(5) the proof's other inputs
define bites
$(BUILD)/$(1)_bites/$(3): $(4) $(ROOT)/tests/cases/$(2)
	$(ROOT)/tests/cases/$(2) $$< $$@

$(BUILD)/$(1)_bites/proof.sby: $(1)/proof.sby
	mkdir -p $$(@D)
	sed -e 's#^\.\./\.\./\.\./build/formal/$(1)/$(3)$$$$#$(BUILD)/$(1)_bites/$(3)#' -e 's#^\.\./\.\./\.\./#$(ROOT)/#' \
	  -e 's#^\.\./#$(CURDIR)/#' -e 's#^constraints\.svh$$$$#$(CURDIR)/$(1)/constraints.svh#' $$< > $$@
	grep -q '^$(BUILD)/$(1)_bites/$(3)$$$$' $$@

$(1)_bites: $(5) $(BUILD)/$(1)_bites/$(3) $(BUILD)/$(1)_bites/proof.sby
	rm -rf $(BUILD)/$(1)_bites/sby
	$(SBY) -d $(BUILD)/$(1)_bites/sby $(BUILD)/$(1)_bites/proof.sby > $(BUILD)/$(1)_bites/sby.log 2>&1; \
	  tail -n 3 $(BUILD)/$(1)_bites/sby.log; \
	  grep -q '^FAIL' $(BUILD)/$(1)_bites/sby/status && grep -q -E 'failed assertion miter.* at (miter.sv|constraints.svh):' $(BUILD)/$(1)_bites/sby.log || \
	  { echo "$(1) did not fail on tests/cases/$(2)"; exit 1; }
endef

# DOT RING: MEMORY 0 READ AT EVERY GRANT
RING_RTL := $(RTL)/sram_port.v $(RTL)/mbist_collar.v $(RTL)/sram_512x64.v $(RTL)/clock_gate.v $(RTL)/dot_ring.v

$(eval $(call miter_inputs,ring_extra_read,dot_ring,$(RING_RTL),read_0_gold:64 read_0_mutant:64 read_1:64 read_2:64,\
  ring_read_data))

$(BUILD)/ring_extra_read/dot_ring_mutant.v: $(RTL)/dot_ring.v ring_extra_read/mutate.sh
	ring_extra_read/mutate.sh $< $@

RING_INPUTS := $(BUILD)/ring_extra_read/miter.sv

ring_extra_read: $(RING_INPUTS) $(BUILD)/ring_extra_read/dot_ring_mutant.v
	$(call run_proof,ring_extra_read,ring_extra_read)

$(eval $(call bites,ring_extra_read,formal_ring_read_lost.sh,dot_ring_mutant.v,$(RTL)/dot_ring.v,$(RING_INPUTS)))

# JOB SEQUENCER: PIXEL STAGE CLOCK ENABLE WITHOUT RESET
STAGE := $(BUILD)/stage_enable_reset
STAGE_RTL := $(RTL)/clock_gate.v $(RTL)/pixel_stage.v $(STAGE)/job_sequencer.v
STAGE_JOIN := --instance pixel_stage --internal stage_clk --internal stage_enable --internal group_ready --internal holding

$(STAGE)/parts.json: $(STAGE_RTL)
	mkdir -p $(@D)
	yosys -q -p 'read_slang --ignore-assertions --top pixel_stage --top job_sequencer $(MODELS) $(STAGE_RTL); write_json $@'

$(STAGE)/stage_pair.sv: $(STAGE)/parts.json wrap.py
	python3 wrap.py --json $< --name stage_pair --instance job_sequencer $(STAGE_JOIN) --output $@

$(STAGE)/stage_pair_mutant.sv: $(STAGE)/parts.json wrap.py
	python3 wrap.py --json $< --name stage_pair_mutant --instance job_sequencer_mutant=job_sequencer $(STAGE_JOIN) \
	  --output $@

$(STAGE)/job_sequencer.v: $(RTL)/job_sequencer.v strip_assertions.sh
	./strip_assertions.sh $< $@

$(STAGE)/job_sequencer_mutant.v: $(STAGE)/job_sequencer.v stage_enable_reset/mutate.sh
	stage_enable_reset/mutate.sh $< $@

$(eval $(call miter_inputs,stage_enable_reset,stage_pair,$(STAGE_RTL) $(STAGE)/stage_pair.sv,,pixel_ready pixel,\
  --registered core_clk:core_rst_n --unregistered scan_en))

STAGE_INPUTS := $(STAGE)/miter.sv $(STAGE)/job_sequencer.v $(STAGE)/stage_pair.sv $(STAGE)/stage_pair_mutant.sv

stage_enable_reset: $(STAGE_INPUTS) $(STAGE)/job_sequencer_mutant.v
	$(call run_proof,stage_enable_reset,stage_enable_reset)

$(eval $(call bites,stage_enable_reset,formal_stage_enable_late.sh,job_sequencer_mutant.v,$(STAGE)/job_sequencer.v,\
  $(STAGE_INPUTS)))

# JOB SEQUENCER: START_PASS_LOG2N RELOADED BETWEEN CAPTURES
LOG2N := $(BUILD)/pass_log2n_reload

$(LOG2N)/job_sequencer.v: $(RTL)/job_sequencer.v strip_assertions.sh
	./strip_assertions.sh $< $@

$(LOG2N)/job_sequencer_mutant.v: $(LOG2N)/job_sequencer.v pass_log2n_reload/mutate.sh
	pass_log2n_reload/mutate.sh $< $@

$(eval $(call miter_inputs,pass_log2n_reload,job_sequencer,$(RTL)/clock_gate.v $(LOG2N)/job_sequencer.v,,start_pass_log2n,\
  --registered core_clk:core_rst_n --unregistered scan_en))

LOG2N_INPUTS := $(LOG2N)/miter.sv $(LOG2N)/job_sequencer.v

pass_log2n_reload: $(LOG2N_INPUTS) $(LOG2N)/job_sequencer_mutant.v
	$(call run_proof,pass_log2n_reload,pass_log2n_reload)

$(eval $(call bites,pass_log2n_reload,formal_log2n_between_jobs.sh,job_sequencer_mutant.v,$(LOG2N)/job_sequencer.v,\
  $(LOG2N_INPUTS)))

# SERIALIZER: RING READ INKS AND READ DATA TIMING
SERIALIZER_RTL := $(RTL)/clock_gate.v $(RTL)/head_serializer.v

$(BUILD)/serializer_reads/ports.json: $(SERIALIZER_RTL)
	mkdir -p $(@D)
	yosys -q -p 'read_slang --ignore-assertions --top head_serializer $(MODELS) $(SERIALIZER_RTL); write_json $@'

$(BUILD)/serializer_reads/miter.sv: $(BUILD)/serializer_reads/ports.json miter.py
	python3 miter.py --json $< --gold head_serializer --include constraints.svh --output $@

serializer_reads: $(BUILD)/serializer_reads/miter.sv
	$(call run_proof,serializer_reads,serializer_reads)

# The bad serializer replaces the RTL one; each of the two facts must fail on it.
SERIALIZER_BAD := $(BUILD)/serializer_reads_bites

$(SERIALIZER_BAD)/head_serializer.v: $(RTL)/head_serializer.v $(ROOT)/tests/cases/formal_serializer_bad.sh
	$(ROOT)/tests/cases/formal_serializer_bad.sh $< $@

$(SERIALIZER_BAD)/proof.sby: serializer_reads/proof.sby
	mkdir -p $(@D)
	sed -e 's#^\.\./\.\./\.\./rtl/head_serializer\.v$$#$(SERIALIZER_BAD)/head_serializer.v#' -e 's#^\.\./\.\./\.\./#$(ROOT)/#' \
	  -e 's#^\.\./#$(CURDIR)/#' -e 's#^constraints\.svh$$#$(CURDIR)/serializer_reads/constraints.svh#' $< > $@
	grep -q '^$(SERIALIZER_BAD)/head_serializer.v$$' $@

serializer_reads_bites: $(BUILD)/serializer_reads/miter.sv $(SERIALIZER_BAD)/head_serializer.v $(SERIALIZER_BAD)/proof.sby
	rm -rf $(SERIALIZER_BAD)/sby
	$(SBY) -d $(SERIALIZER_BAD)/sby $(SERIALIZER_BAD)/proof.sby > $(SERIALIZER_BAD)/sby.log 2>&1; \
	  tail -n 4 $(SERIALIZER_BAD)/sby.log; \
	  grep -q '^FAIL' $(SERIALIZER_BAD)/sby/status && \
	  grep -q 'failed assertion .* at constraints.svh:5\.' $(SERIALIZER_BAD)/sby.log && \
	  grep -q 'failed assertion .* at constraints.svh:23\.' $(SERIALIZER_BAD)/sby.log || \
	  { echo "serializer_reads did not fail on tests/cases/formal_serializer_bad.sh"; exit 1; }

clean:
	rm -rf $(BUILD)
