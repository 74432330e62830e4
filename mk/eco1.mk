# ECO 1
# The base stays as it is: the patches in eco/ go onto copies under ECO1_SRC, and the ECO works on the
# base's final database.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_BASE := build/phdp
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch

# PATCHED COPIES
$(ECO1_SRC)/rtl.stamp: $(ECO1_RTL_PATCH) $(wildcard rtl/*.v) $(wildcard constraints/*.sdc)
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/constraints
	mkdir -p $(ECO1_SRC)
	cp -r rtl constraints $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_RTL_PATCH)
	touch $@

ECO1_VERILOG = $(abspath $(sort $(wildcard $(ECO1_SRC)/rtl/*.v)))

# SYNTHESIS
# The same synthesis as the base's, on the patched RTL.
$(ECO1_DIR)/eco1_synth.v: $(ECO1_SRC)/rtl.stamp flow/config.mk flow/synth.tcl
	mkdir -p $(ECO1_DIR)/logs
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO1_DIR)/orfs VERILOG_FILES="$(ECO1_VERILOG)" \
	  SDC_FILE=$(CURDIR)/$(ECO1_SRC)/constraints/phdp_func.sdc synth
	cp $(ECO1_DIR)/orfs/results/ihp-sg13g2/phdp/base/1_2_yosys.v $@

# The patched netlist as Yosys reads it, with the kit's cells as black boxes that know their pin directions.
ECO1_LIBERTY := $(addprefix $(KIT_LIB)/,sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,2048x64 512x64 256x48,RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib))

$(ECO1_DIR)/eco1_synth.json: $(ECO1_DIR)/eco1_synth.v
	yosys -q -p "$(foreach lib,$(ECO1_LIBERTY),read_liberty -lib $(lib);) read_verilog $<; write_json $@"

# CONE COPY
# The registers that read the stale flag, whose next state the patch changes, and the new synchroniser.
# The script stops if the patch changes any other register. The test ports are held low, as in the
# functional mode, since the database's scan chains differ from the synthesised netlist only in test.
ECO1_REGISTERS := u_tap.data_shift u_tap.status_hold u_tap.mbist_hold u_tap.u_fresh_sync
ECO1_HELD_PORTS := scan_en test_mode

# The removed cells go to eco1_frozen.toml, which the ECO's sign-off configuration includes.
$(ECO1_DIR)/eco1_edits.tcl $(ECO1_DIR)/eco1_changes.txt $(ECO1_DIR)/eco1_frozen.toml &: $(ECO1_DIR)/eco1_synth.json \
  $(ECO1_BASE)/final.odb eco/eco1_netlist.py
	set -o pipefail; ECO1_START=$(ECO1_BASE)/final.odb ECO1_NETLIST=$(ECO1_DIR)/eco1_synth.json \
	  ECO1_CELL_LIBERTY=$(word 1,$(ECO1_LIBERTY)) ECO1_HELD_PORTS="$(ECO1_HELD_PORTS)" ECO1_REGISTERS="$(ECO1_REGISTERS)" \
	  ECO1_EDITS=$(ECO1_DIR)/eco1_edits.tcl ECO1_CHANGES=$(ECO1_DIR)/eco1_changes.txt \
	  ECO1_FROZEN=$(ECO1_DIR)/eco1_frozen.toml \
	  ECO1_OUTPUT=$(ECO1_DIR)/eco1_netlist.odb openroad -python -exit eco/eco1_netlist.py 2>&1 | tee $(ECO1_DIR)/logs/eco1_netlist.log

# RUN-TIME VIEWS AND CHAIN LIST
ECO1_KIT := $(patsubst $(BUILD_DIR)/kit/%,$(ECO1_DIR)/kit/%,$(SRAM_VIEWS))

$(ECO1_KIT): $(ECO1_DIR)/kit/%: $(ECO1_BASE)/kit/%
	mkdir -p $(@D)
	cp $< $@

$(ECO1_DIR)/scan_chains.txt: $(ECO1_BASE)/scan_chains.txt
	cp $< $@

ECO1_OPENROAD := BUILD_DIR=$(ECO1_DIR) $(OPENROAD)
ECO1_STAGE_INPUTS := flow/setup.tcl flow/routing.tcl $(ECO1_KIT) $(ECO1_SRC)/rtl.stamp

# PLACE AND ROUTE THE NEW CELLS
$(ECO1_DIR)/eco1_route.odb: $(ECO1_BASE)/final.odb $(ECO1_DIR)/eco1_edits.tcl eco/eco1.tcl $(ECO1_STAGE_INPUTS)
	ECO1_START=$(ECO1_BASE)/final.odb ECO1_EDITS=$(ECO1_DIR)/eco1_edits.tcl ECO1_CHANGES=$(ECO1_DIR)/eco1_changes.txt \
	  ECO1_SDC=$(ECO1_SRC)/constraints/phdp_func.sdc $(ECO1_OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_route.log; \
	  test $${PIPESTATUS[0]} -eq 0

# REPAIR
# On the route's own extraction, the ECO's nets and the paths through its cells are held to the limits. Only
# the ECO's cells are sized and only its nets buffered; the base met every limit, and its cells and wires
# stay as they are.
$(ECO1_DIR)/eco1_route.spef: $(ECO1_DIR)/eco1_route.odb flow/extract.tcl $(ECO1_KIT)
	EXTRACT_STAGE=eco1_route EXTRACT_SPEF=$@ $(ECO1_OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(ECO1_DIR)/logs/extract_eco1_route.log; test $${PIPESTATUS[0]} -eq 0

$(ECO1_DIR)/eco1_repair.odb: $(ECO1_DIR)/eco1_route.odb $(ECO1_DIR)/eco1_route.spef eco/eco1_repair.tcl $(ECO1_STAGE_INPUTS)
	ECO1_CHANGES=$(ECO1_DIR)/eco1_changes.txt ECO1_SDC=$(ECO1_SRC)/constraints/phdp_func.sdc \
	  $(ECO1_OPENROAD) eco/eco1_repair.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1_repair.log; test $${PIPESTATUS[0]} -eq 0

# FINAL DATABASE, GDS AND VIEWS
# The base's own final, GDS and view steps, in the ECO's folder and from its repair stage.
ECO1_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) GDS_DIR=$(ECO1_DIR) FINAL_STAGE=eco1_repair \
  ECO1_BASE=$(ECO1_BASE) NUM_CORES=$(NUM_CORES)

.PHONY: eco1 eco1-bench-base eco1-bench signoff-eco1

eco1: $(ECO1_DIR)/eco1_repair.odb $(ECO1_DIR)/scan_chains.txt
	$(ECO1_MAKE) $(ECO1_DIR)/final.gds views

# BENCH COPY
# The patched bench and its design file name the patched RTL; the bench's part of the patch alone goes onto
# a copy with the base's RTL, where its new run must fail.
$(ECO1_SRC)/bench.stamp: $(ECO1_BENCH_PATCH) $(wildcard tb/*.sv tb/*.vlt tb/Makefile) design.json
	rm -rf $(ECO1_SRC)/tb $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_SRC)
	cp -r tb design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_BENCH_PATCH)
	sed -i -e 's#"rtl/\*\.v"#"$(ECO1_SRC)/rtl/*.v"#' -e 's#"tb/#"$(ECO1_SRC)/tb/#g' -e 's#"tb"#"$(ECO1_SRC)/tb"#' \
	  $(ECO1_SRC)/design.json
	grep -q '"$(ECO1_SRC)/rtl/\*\.v"' $(ECO1_SRC)/design.json
	ln -sfn $(CURDIR)/tests $(ECO1_SRC)/tests
	touch $@

# The new run on the base's RTL must fail and on the patched RTL must pass.
ECO1_BENCH_TEST := status_reset
# $(1) name, $(2) RTL files
define eco1_bench_run
$(MAKE) --no-print-directory -C $(ECO1_SRC)/tb run TEST=$(ECO1_BENCH_TEST) BUILD=$(CURDIR)/$(ECO1_DIR)/bench/$(1) \
  RTL="$(2)" JOBS=$(or $(NUM_CORES),3)
endef

eco1-bench-base: $(ECO1_SRC)/bench.stamp
	if $(call eco1_bench_run,base,$(abspath $(sort $(wildcard rtl/*.v)))); then \
	  echo "FAIL eco1-bench-base: $(ECO1_BENCH_TEST) passed on the base RTL"; exit 1; fi
	@echo "PASS eco1-bench-base: $(ECO1_BENCH_TEST) fails on the base RTL"

eco1-bench: $(ECO1_SRC)/bench.stamp $(ECO1_SRC)/rtl.stamp
	$(call eco1_bench_run,patched,$(ECO1_VERILOG)) || \
	  { echo "FAIL eco1-bench: $(ECO1_BENCH_TEST) failed on the patched RTL"; exit 1; }
	@echo "PASS eco1-bench: $(ECO1_BENCH_TEST) passes on the patched RTL"

# SIGN-OFF
# The base is built where it is not, then the ECO, its bench runs, sign-off and every own check on the
# ECO's final files. The floor plan check takes its utilization from the base's placement, which the ECO
# keeps.
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_CHECK_VARS := BUILD_DIR=$(ECO1_DIR) GDS_DIR=$(ECO1_DIR) FINAL_STAGE=eco1_repair ECO1_BASE=$(ECO1_BASE) \
  CHECKS_OUT=$(ECO1_DIR)/checks CHECK_RTL=$(ECO1_SRC)/rtl CHECK_CONSTRAINTS=$(ECO1_SRC)/constraints \
  CHECK_NETLIST=$(ECO1_DIR)/final.v BSDL_NETLIST=$(ECO1_DIR)/final.v CHECK_FINAL_NETLIST=$(ECO1_DIR)/final.v \
  CHECK_SCAN_CHAINS=$(ECO1_DIR)/scan_chains.txt CHECK_ODB=$(ECO1_DIR)/final.odb CHECK_SPEF=$(ECO1_VIEWS)/phdp_chip.spef \
  CHECK_GDS=$(ECO1_DIR)/final.gds CHECK_DEF=$(ECO1_DIR)/final.def POWER_NETLIST=$(ECO1_DIR)/final.v \
  POWER_SPEF=$(ECO1_VIEWS)/phdp_chip.spef CHECK_STAGE=final CHECK_PLACEMENT_ODB=$(ECO1_BASE)/place.odb

signoff-eco1: $(ECO1_SRC)/bench.stamp
	$(MAKE) $(ECO1_BASE)/final.odb NUM_CORES=$(NUM_CORES)
	$(MAKE) eco1 NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory eco1-bench-base eco1-bench
	rm -rf build/signoff/phdp_eco1
	$(call signoff_run,signoff/phdp_eco1.toml,$(ECO1_DIR),$(ECO1_CHECK_VARS))
