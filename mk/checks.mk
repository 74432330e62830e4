# OWN CHECKS
# Each check prints one PASS or FAIL line an item and exits non-zero on a miss or when it cannot run.
# Each test-check-NAME runs its check on a broken input under tests/cases and passes only if it fails.

CHECKS_OUT ?= build/checks
CHECK_RTL ?= rtl
CHECK_CONSTRAINTS ?= constraints
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LIB := $(CHECK_PLATFORM)/lib
CHECK_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_NETLIST ?= build/phdp/synth.v
CHECK_PYTHON := python3

.PHONY: checks test-checks check-xprop check-xprop-rtl check-xprop-netlist test-check-xprop \
  check-gating test-check-gating check-bsdl test-check-bsdl \
  check-tm2 test-check-tm2 check-scan test-check-scan check-clock-slew test-check-clock-slew \
  check-power test-check-power check-top-layer test-check-top-layer check-square test-check-square \
  power-groups test-power-groups

# SIMULATION MODELS
# The kit's flops get 100 ps from clock to Q, since with none a flop behind a longer clock path than
# its neighbour's takes the neighbour's new value. Icarus cannot parse the ifnone paths of the scan
# flops' specify blocks, which -gno-specify leaves unused anyway.
CHECK_CELL_MODEL := $(CHECKS_OUT)/models/sg13g2_stdcell.v
CHECK_MODELS := $(CHECK_CELL_MODEL) $(CHECK_PLATFORM)/verilog/sg13g2_io.v \
  $(foreach size,2048x64 512x64 256x48,$(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/checks/physical_cells.v
CHECK_IVERILOG := iverilog -g2012 -gno-specify -DFUNCTIONAL -Iscripts/checks

$(CHECK_CELL_MODEL): $(CHECK_PLATFORM)/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' -e '/^\s*ifnone /d' $< > $@.tmp
	test $$(grep -c 'buf #0.1 (' $@.tmp) -ge 20
	mv $@.tmp $@

# ICARUS COPY OF THE RTL
# $(1) output folder, $(2) RTL folder
define icarus_rtl
rm -rf $(1) && $(CHECK_PYTHON) scripts/checks/icarus_rtl.py $(1) $(2)/*.v
endef

# X PROPAGATION
# $(1) name, $(2) design files
define xprop_run
mkdir -p $(CHECKS_OUT)/xprop && $(CHECK_PYTHON) scripts/checks/run_sim.py --name xprop-$(1) --items 7 --timeout 900 \
  --log $(CHECKS_OUT)/xprop/$(1).log \
  --build "$(CHECK_IVERILOG) -s xprop_tb -o $(CHECKS_OUT)/xprop/$(1).vvp scripts/checks/xprop_tb.v $(2) $(CHECK_MODELS)" \
  --run "vvp -n $(CHECKS_OUT)/xprop/$(1).vvp"
endef

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(CHECK_CELL_MODEL)
	$(call icarus_rtl,$(CHECKS_OUT)/xprop/rtl,$(CHECK_RTL))
	$(call xprop_run,rtl,$(CHECKS_OUT)/xprop/rtl/*.v)

check-xprop-netlist: $(CHECK_CELL_MODEL)
	@test -f $(CHECK_NETLIST) || { echo "FAIL xprop-netlist: $(CHECK_NETLIST) missing"; exit 1; }
	$(call xprop_run,netlist,$(CHECK_NETLIST))

test-check-xprop: $(CHECK_CELL_MODEL)
	bash tests/cases/xprop_credit_unreset.sh $(CHECKS_OUT)/tests/xprop/source
	$(call icarus_rtl,$(CHECKS_OUT)/tests/xprop/rtl,$(CHECKS_OUT)/tests/xprop/source)
	if $(call xprop_run,credit_unreset,$(CHECKS_OUT)/tests/xprop/rtl/*.v); then \
	  echo "FAIL test-check-xprop: the check passed an unreset credit register"; exit 1; fi
	@echo "PASS test-check-xprop: the check fails on an unreset credit register"

# CLOCK GATING
CHECK_GATING_LIBERTY := --liberty $(CHECK_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(CHECK_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib

check-gating:
	$(CHECK_PYTHON) scripts/checks/gating.py $(CHECK_NETLIST) $(CHECK_GATING_LIBERTY)

test-check-gating:
	if $(CHECK_PYTHON) scripts/checks/gating.py tests/cases/gating_half_ungated.v $(CHECK_GATING_LIBERTY); then \
	  echo "FAIL test-check-gating: the check passed a netlist with half its flops ungated"; exit 1; fi
	@echo "PASS test-check-gating: the check fails on a netlist with half its flops ungated"

# BOUNDARY SCAN AND MEMORY BIST THROUGH THE TAP
# The bench takes opcodes, capture value, IDCODE and cell order from the BSDL. BSDL_NETLIST empty
# runs the RTL; set it to the final netlist later. $(1) name, $(2) BSDL, $(3) design files
CHECK_BSDL ?= doc/phdp_chip.bsd
BSDL_NETLIST ?=

define bsdl_run
mkdir -p $(CHECKS_OUT)/bsdl/$(1) && \
$(CHECK_PYTHON) scripts/checks/bsdl_header.py $(2) $(CHECKS_OUT)/bsdl/$(1)/bsdl_cells.vh && \
$(CHECK_PYTHON) scripts/checks/run_sim.py --name bsdl-$(1) --items 8 --timeout 1800 \
  --log $(CHECKS_OUT)/bsdl/$(1)/run.log \
  --build "$(CHECK_IVERILOG) -I$(CHECKS_OUT)/bsdl/$(1) -s bsdl_tb -o $(CHECKS_OUT)/bsdl/$(1)/bsdl.vvp \
    scripts/checks/bsdl_tb.v $(3) $(CHECK_MODELS)" \
  --run "vvp -n $(CHECKS_OUT)/bsdl/$(1)/bsdl.vvp"
endef

check-bsdl: $(CHECK_CELL_MODEL)
ifeq ($(BSDL_NETLIST),)
	$(call icarus_rtl,$(CHECKS_OUT)/bsdl/rtl_copy,$(CHECK_RTL))
	$(call bsdl_run,rtl,$(CHECK_BSDL),$(CHECKS_OUT)/bsdl/rtl_copy/*.v)
else
	@test -f $(BSDL_NETLIST) || { echo "FAIL bsdl: $(BSDL_NETLIST) missing"; exit 1; }
	$(call bsdl_run,netlist,$(CHECK_BSDL),$(BSDL_NETLIST))
endif

test-check-bsdl: $(CHECK_CELL_MODEL)
	mkdir -p $(CHECKS_OUT)/tests/bsdl
	bash tests/cases/bsdl_cells_swapped.sh $(CHECKS_OUT)/tests/bsdl/cells_swapped.bsd
	$(call icarus_rtl,$(CHECKS_OUT)/tests/bsdl/rtl_copy,rtl)
	if $(call bsdl_run,cells_swapped,$(CHECKS_OUT)/tests/bsdl/cells_swapped.bsd,$(CHECKS_OUT)/tests/bsdl/rtl_copy/*.v); \
	  then echo "FAIL test-check-bsdl: the check passed a BSDL with two pairs of cells swapped"; exit 1; fi
	@echo "PASS test-check-bsdl: the check fails on a BSDL with two pairs of cells swapped"

# TOPMETAL2 SPACING
# TM2.bR of the kit: 5 um beside a line wider than 5 um over a parallel run above 50 um.
CHECK_GDS ?= build/phdp/final.gds
CHECK_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

check-tm2:
	$(CHECK_KLAYOUT_PYTHON) scripts/checks/tm2_spacing.py $(CHECK_GDS)

# Wide lines 3 um apart must fail and 6 um apart must pass.
test-check-tm2:
	mkdir -p $(CHECKS_OUT)/tests/tm2
	$(CHECK_KLAYOUT_PYTHON) tests/cases/tm2_lines.py $(CHECKS_OUT)/tests/tm2/lines_3um.gds 3
	$(CHECK_KLAYOUT_PYTHON) tests/cases/tm2_lines.py $(CHECKS_OUT)/tests/tm2/lines_6um.gds 6
	if $(CHECK_KLAYOUT_PYTHON) scripts/checks/tm2_spacing.py $(CHECKS_OUT)/tests/tm2/lines_3um.gds; then \
	  echo "FAIL test-check-tm2: the check passed wide lines 3 um apart"; exit 1; fi
	$(CHECK_KLAYOUT_PYTHON) scripts/checks/tm2_spacing.py $(CHECKS_OUT)/tests/tm2/lines_6um.gds || \
	  { echo "FAIL test-check-tm2: the check failed wide lines 6 um apart"; exit 1; }
	@echo "PASS test-check-tm2: the check fails on wide lines 3 um apart and passes them at 6 um"

# SCAN SHIFT
# Shifts a pattern with a marker through all nine chains at once on the stitched netlist and
# compares what comes out after each chain's length from the flow's list.
CHECK_FINAL_NETLIST ?= build/phdp/final.v
CHECK_SCAN_CHAINS ?= build/phdp/mend_chains.txt

# $(1) output folder, $(2) chain list, $(3) netlist
define scan_run
$(CHECK_PYTHON) scripts/checks/scan_check.py --chains $(2) --netlist $(3) --out $(1) \
  --iverilog "$(CHECK_IVERILOG)" --models $(CHECK_MODELS)
endef

check-scan: $(CHECK_CELL_MODEL)
	$(call scan_run,$(CHECKS_OUT)/scan,$(CHECK_SCAN_CHAINS),$(CHECK_FINAL_NETLIST))

# The hand-made netlist must pass with its own list and fail with a list that gives chain 2 one
# flop too many.
test-check-scan: $(CHECK_CELL_MODEL)
	$(call scan_run,$(CHECKS_OUT)/tests/scan/right,tests/cases/scan_small/scan_chains.txt,tests/cases/scan_small/phdp_chip.v) || \
	  { echo "FAIL test-check-scan: the check failed the hand-made netlist with its own chain list"; exit 1; }
	if $(call scan_run,$(CHECKS_OUT)/tests/scan/wrong,tests/cases/scan_small/scan_chains_wrong_length.txt,tests/cases/scan_small/phdp_chip.v); \
	  then echo "FAIL test-check-scan: the check passed a chain list one flop off"; exit 1; fi
	@echo "PASS test-check-scan: the check passes the hand-made chains and fails a list one flop off"

# CLOCK SLEW
# Every corner in every mode on the final database with its extracted parasitics. A SPEF name with
# CORNER in it is read with the corner's name put in.
CHECK_ODB ?= build/phdp/final.odb
CHECK_SPEF ?= build/phdp/final.spef
CHECK_MODES ?= func scan_shift mbist bscan
CHECK_CORNERS := slow typ fast
CHECK_MACROS := 2048x64 512x64 256x48
CHECK_CORNER_LIBS_slow := $(CHECK_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(CHECK_MACROS),$(CHECK_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
CHECK_CORNER_LIBS_typ := $(CHECK_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(CHECK_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(CHECK_MACROS),$(CHECK_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
CHECK_CORNER_LIBS_fast := $(CHECK_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(CHECK_MACROS),$(CHECK_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)

# Pins under the board load, as sign-off's configuration lists them.
CHECK_BOARD_PINS := $(shell $(CHECK_PYTHON) -c 'import tomllib; c = tomllib.load(open("signoff/phdp_common.toml", "rb")); \
  print(" ".join(n for e in c["timing"]["macro_pin"] for n in e["name"]))')

# $(1) corner, $(2) mode, $(3) SDC, $(4) database, $(5) SPEF, $(6) libraries, $(7) output folder
define clock_slew_run
$(CHECK_PYTHON) scripts/checks/liberty_limits.py $(6) > $(7)/limits_$(1).tcl && \
CHECK_ODB=$(4) CHECK_SPEF=$(subst CORNER,$(1),$(5)) CHECK_LIBS="$(6)" CHECK_LIMITS=$(7)/limits_$(1).tcl \
  CHECK_BOARD_PINS="$(CHECK_BOARD_PINS)" \
  scripts/checks/clock_slew_run.sh $(1) $(2) $(3) $(7)/$(1)_$(2).log
endef

check-clock-slew:
	mkdir -p $(CHECKS_OUT)/clock_slew
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  $(call clock_slew_run,$(corner),$(mode),$(CHECK_CONSTRAINTS)/phdp_$(mode).sdc,$(CHECK_ODB),$(CHECK_SPEF),$(CHECK_CORNER_LIBS_$(corner)),$(CHECKS_OUT)/clock_slew) || status=1;)) \
	exit $$status

# A small placed clock tree must pass with its SDC and fail with a copy that tightens the clock path.
CHECK_SLEW_CASE := $(CHECKS_OUT)/tests/clock_slew

test-check-clock-slew:
	mkdir -p $(CHECK_SLEW_CASE)
	CASE_OUT=$(CHECK_SLEW_CASE) openroad -no_init -exit tests/cases/clock_slew_small.tcl > $(CHECK_SLEW_CASE)/build.log 2>&1
	bash tests/cases/clock_slew_tighten.sh tests/cases/clock_slew_small.sdc $(CHECK_SLEW_CASE)/tight.sdc
	$(call clock_slew_run,slow,small,tests/cases/clock_slew_small.sdc,$(CHECK_SLEW_CASE)/clock_slew_small.odb,$(CHECK_SLEW_CASE)/clock_slew_small.spef,$(CHECK_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib,$(CHECK_SLEW_CASE)) || \
	  { echo "FAIL test-check-clock-slew: the check failed the small tree with its own SDC"; exit 1; }
	if $(call clock_slew_run,slow,tight,$(CHECK_SLEW_CASE)/tight.sdc,$(CHECK_SLEW_CASE)/clock_slew_small.odb,$(CHECK_SLEW_CASE)/clock_slew_small.spef,$(CHECK_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib,$(CHECK_SLEW_CASE)); \
	  then echo "FAIL test-check-clock-slew: the check passed a clock path over a tightened limit"; exit 1; fi
	@echo "PASS test-check-clock-slew: the check passes the small tree and fails it under a tightened SDC"

# POWER
# The chip bench on the netlist under Verilator, a VCD of the window each run marks, and OpenSTA's
# power at the typical corner. Without POWER_SPEF the figures are estimates without wires.
# Windows: idle 14 us inside the idle encoder's 20 us; two_ink and full_load two paced tiles in
# steady state, in the last two-ink pass and in the first six-ink pass.
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF ?=
POWER_OUT := $(CHECKS_OUT)/power/$(basename $(notdir $(POWER_NETLIST)))
POWER_BINARY := $(POWER_OUT)/obj/Vpower_top
POWER_BENCH := tb/phdp_tb.sv tb/link_sender.sv tb/head_monitor.sv tb/encoder_driver.sv tb/jtag_driver.sv
POWER_CELL_MODEL := $(CHECKS_OUT)/models/verilator/sg13g2_stdcell.v
POWER_MODELS := $(POWER_CELL_MODEL) $(filter-out $(CHECK_CELL_MODEL),$(CHECK_MODELS))
POWER_LIBS := $(CHECK_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(CHECK_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(CHECK_MACROS),$(CHECK_LIB)/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
POWER_VERILATOR_FLAGS := --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ASSIGNIN -Wno-ZERODLY -Wno-UNOPTFLAT -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module power_top -I. -j 4 -O2

$(POWER_CELL_MODEL): $(CHECK_PLATFORM)/verilog/sg13g2_stdcell.v scripts/checks/verilator_cells.py
	mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/checks/verilator_cells.py $< $@

$(POWER_BINARY): $(POWER_NETLIST) $(POWER_BENCH) scripts/checks/power_top.sv scripts/checks/power_trace.vlt \
  $(POWER_CELL_MODEL)
	mkdir -p $(POWER_OUT)
	verilator $(POWER_VERILATOR_FLAGS) --Mdir $(POWER_OUT)/obj -o Vpower_top scripts/checks/power_trace.vlt \
	  $(POWER_NETLIST) $(POWER_MODELS) tb/phdp_tb.sv scripts/checks/power_top.sv > $(POWER_OUT)/build.log 2>&1 || \
	  { grep -m 20 '%Error' $(POWER_OUT)/build.log; echo "FAIL power: the bench did not build on $(POWER_NETLIST)"; exit 1; }

# Time limits: the two_ink window lies in the case's fourth pass, past 1.08 ms of chip time, which the
# routed netlist simulates at about 225 ns a second (r28: full_load's window to 322 us took 24 minutes, and
# two_ink took 92 minutes, past the one-hour limit it had). Beside sign-off's DRC on r43, two_ink passed its
# two-hour limit too, so it has three.
POWER_TIME_LIMIT_idle := 3600
POWER_TIME_LIMIT_two_ink := 10800
POWER_TIME_LIMIT_full_load := 3600

$(POWER_OUT)/%.vcd: $(POWER_BINARY)
	timeout $(POWER_TIME_LIMIT_$*) $(POWER_BINARY) +test=$* +period_ns=11.7647 +vcd=$@ > $(POWER_OUT)/$*.log 2>&1 || \
	  { rm -f $@; echo "FAIL power $*: the bench run stopped (log $(POWER_OUT)/$*.log)"; exit 1; }

POWER_EVALUATE := $(CHECK_PYTHON) scripts/checks/power_check.py --netlist $(POWER_NETLIST) \
  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --sdc $(CHECK_CONSTRAINTS)/phdp_func.sdc --libs $(POWER_LIBS) --runs $(POWER_OUT)

# The three runs take up to an hour and a half on the routed netlist, so they run side by side.
POWER_VCDS := $(foreach run,idle two_ink full_load,$(POWER_OUT)/$(run).vcd)

check-power:
	$(MAKE) --no-print-directory -j3 $(POWER_VCDS)
	$(POWER_EVALUATE)

# With the idle run's VCD in the full-load place the idle share is 100%, which must fail, and a
# two_ink log without the bench's window marks must fail on them.
test-check-power: $(foreach run,idle two_ink full_load,$(POWER_OUT)/$(run).vcd)
	if $(POWER_EVALUATE) --vcd full_load=$(POWER_OUT)/idle.vcd; then \
	  echo "FAIL test-check-power: the check passed the idle run's activity as full load"; exit 1; fi
	grep -v '^FIGURE two_ink_window_' $(POWER_OUT)/two_ink.log > $(POWER_OUT)/two_ink_unmarked.log
	$(POWER_EVALUATE) --log two_ink=$(POWER_OUT)/two_ink_unmarked.log > $(POWER_OUT)/two_ink_unmarked.check; \
	grep -q '^FAIL power two_ink: the bench marked no two_ink window' $(POWER_OUT)/two_ink_unmarked.check || \
	  { echo "FAIL test-check-power: the check took a two_ink window the bench did not mark"; exit 1; }
	@echo "PASS test-check-power: the check fails with the idle run's activity as full load and on an unmarked two_ink window"

# LAYERS ABOVE METAL5
# Signal wires, vias, special wires, terminals and instance pins above Metal5 on the routed database,
# where only the pad cells and the bond pads may have them.
# $(1) database, $(2) log
define top_layer_run
( CHECK_ODB=$(1) timeout 1200 openroad -no_init -exit scripts/checks/top_layer.tcl > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|top layer)' $(2); \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(2); then echo "FAIL top layer: openroad exit $$status (log $(2))"; fi; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(2); then echo "FAIL top layer: no verdict (log $(2))"; status=1; fi; \
  exit $$status )
endef

check-top-layer:
	mkdir -p $(CHECKS_OUT)/top_layer
	$(call top_layer_run,$(CHECK_ODB),$(CHECKS_OUT)/top_layer/check.log)

# Copies of the database: a TopMetal1 segment on a routed signal net in the core must fail with a line
# naming the net, a TopMetal2 segment inside a bond pad must pass, and a missing database must fail.
TOP_LAYER_CASE := $(CHECKS_OUT)/tests/top_layer

# $(1) place of the added segment
define top_layer_case
CASE_ODB_IN=$(CHECK_ODB) CASE_ODB_OUT=$(TOP_LAYER_CASE)/$(1).odb CASE_PLACE=$(1) \
  openroad -no_init -exit tests/cases/top_layer_wire.tcl > $(TOP_LAYER_CASE)/$(1)_case.log 2>&1 || \
  { echo "FAIL test-check-top-layer: the $(1) case was not built (log $(TOP_LAYER_CASE)/$(1)_case.log)"; exit 1; }
endef

test-check-top-layer:
	mkdir -p $(TOP_LAYER_CASE)
	$(call top_layer_case,core)
	$(call top_layer_case,bond_pad)
	if $(call top_layer_run,$(TOP_LAYER_CASE)/core.odb,$(TOP_LAYER_CASE)/core.log); then \
	  echo "FAIL test-check-top-layer: the check passed a TopMetal1 wire in the core"; exit 1; fi
	net=$$(sed -n 's/^CASE core: \(.*\) on TopMetal1$$/\1/p' $(TOP_LAYER_CASE)/core_case.log); \
	grep -qF "FAIL top layer wire: $$net on TopMetal1 at " $(TOP_LAYER_CASE)/core.log || \
	  { echo "FAIL test-check-top-layer: no line names $$net's TopMetal1 wire"; exit 1; }
	$(call top_layer_run,$(TOP_LAYER_CASE)/bond_pad.odb,$(TOP_LAYER_CASE)/bond_pad.log) || \
	  { echo "FAIL test-check-top-layer: the check failed a TopMetal2 wire inside a bond pad"; exit 1; }
	if $(call top_layer_run,$(TOP_LAYER_CASE)/missing.odb,$(TOP_LAYER_CASE)/missing.log); then \
	  echo "FAIL test-check-top-layer: the check passed a missing database"; exit 1; fi
	rm -f $(TOP_LAYER_CASE)/core.odb $(TOP_LAYER_CASE)/bond_pad.odb
	@echo "PASS test-check-top-layer: the check fails a TopMetal1 wire in the core and a missing database, and passes a TopMetal2 wire inside a bond pad"

# NORTHEAST SQUARE
# Nothing of ours in the square that the floor plan keeps for the analog monitor block but the seal ring and
# the pad ring's corner cell and fillers, with the square taken from the DEF's obstructions as the fill takes it.
CHECK_DEF ?= build/phdp/final.def
SQUARE_CHECK := $(CHECK_KLAYOUT_PYTHON) scripts/checks/analog_square.py
SQUARE_CASE := $(CHECKS_OUT)/tests/square

check-square:
	$(SQUARE_CHECK) $(CHECK_GDS) --def $(CHECK_DEF)

# A copy of the GDS with a Metal3 fill cell and a Metal3 box in the square must fail with a line for each, and
# the GDS must fail with a DEF whose Metal3 obstruction differs from the other layers' and with a missing DEF.
test-check-square:
	mkdir -p $(SQUARE_CASE)
	$(CHECK_KLAYOUT_PYTHON) tests/cases/square_filled.py $(CHECK_GDS) $(SQUARE_CASE)/filled.gds
	$(SQUARE_CHECK) $(SQUARE_CASE)/filled.gds --def $(CHECK_DEF) > $(SQUARE_CASE)/filled.log; status=$$?; \
	  cat $(SQUARE_CASE)/filled.log; test $$status -ne 0 || \
	  { echo "FAIL test-check-square: the check passed a fill cell and a Metal3 box in the square"; exit 1; }
	grep -q '^FAIL square instance: FILL_METAL3_LARGE at ' $(SQUARE_CASE)/filled.log || \
	  { echo "FAIL test-check-square: no line names the fill cell in the square"; exit 1; }
	grep -q '^FAIL square shape: 30/0 at ' $(SQUARE_CASE)/filled.log || \
	  { echo "FAIL test-check-square: no line names the Metal3 box in the square"; exit 1; }
	if $(SQUARE_CHECK) $(CHECK_GDS) --def tests/cases/square_layers_disagree.def; then \
	  echo "FAIL test-check-square: the check ran with obstructions that disagree on the square"; exit 1; fi
	if $(SQUARE_CHECK) $(CHECK_GDS) --def $(SQUARE_CASE)/missing.def; then \
	  echo "FAIL test-check-square: the check passed without a DEF"; exit 1; fi
	rm -f $(SQUARE_CASE)/filled.gds
	@echo "PASS test-check-square: the check fails a fill cell and a Metal3 box in the square, obstructions that disagree and a missing DEF"

# POWER BY INSTANCE GROUP
# The three runs' VCDs from check-power, taken as they are: the bench runs take up to an hour and a half, so
# this target never starts them. It stops on a missing SPEF or VCD and on instances that do not add up to
# the design's power.
POWER_GROUPS := $(POWER_OUT)/groups.txt
POWER_GROUPS_RUN = POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(1) POWER_SDC=constraints/phdp_func.sdc \
  POWER_LIBS="$(POWER_LIBS)" POWER_SCOPE=power_top/bench/dut \
  POWER_RUNS="$(foreach run,idle two_ink full_load,$(run)=$(POWER_OUT)/$(run).vcd)" \
  sta -no_init -no_splash -exit scripts/checks/power_groups.tcl

power-groups:
	mkdir -p $(POWER_OUT)
	$(call POWER_GROUPS_RUN,$(POWER_SPEF)) > $(POWER_GROUPS).log 2>&1; status=$$?; \
	grep -v '^Warning' $(POWER_GROUPS).log > $(POWER_GROUPS); cat $(POWER_GROUPS); exit $$status

# Without a SPEF, and with a SPEF path that does not exist, the report must stop.
test-power-groups:
	mkdir -p $(POWER_OUT)
	if $(call POWER_GROUPS_RUN,) > $(POWER_OUT)/groups_no_spef.log 2>&1; then \
	  echo "FAIL test-power-groups: the report ran without a SPEF"; exit 1; fi
	grep -q '^FAIL power-groups: POWER_SPEF not set' $(POWER_OUT)/groups_no_spef.log
	if $(call POWER_GROUPS_RUN,$(POWER_OUT)/missing.spef) > $(POWER_OUT)/groups_missing_spef.log 2>&1; then \
	  echo "FAIL test-power-groups: the report ran with a missing SPEF"; exit 1; fi
	grep -q '^FAIL power-groups: .*missing.spef missing' $(POWER_OUT)/groups_missing_spef.log
	@echo "PASS test-power-groups: the report stops without a SPEF and on a missing one"

# FIRE STROBE
# The physical part of the encoder edge to fire strobe bound, on the final database at every corner: the
# encoder pin's delay into its synchroniser and the strobes' delay from the core_clk pad to their pins must
# fit one core_clk period, since the RTL takes the other five of the six. The typical corner reads the
# nominal SPEF and slow and fast the scaled copies beside it, unless the SPEF name holds CORNER.
FIRE_STROBE_OUT := $(CHECKS_OUT)/fire_strobe
FIRE_STROBE_CASE := $(CHECKS_OUT)/tests/fire_strobe

.PHONY: check-fire-strobe test-check-fire-strobe

# $(1) corner, $(2) SPEF
corner_spef = $(if $(findstring CORNER,$(2)),$(subst CORNER,$(1),$(2)),$(if $(filter typ,$(1)),$(2),$(basename $(2))_$(1).spef))

# $(1) corner, $(2) SDC, $(3) database, $(4) SPEF, $(5) log
define fire_strobe_run
( CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_ODB=$(3) CHECK_SPEF=$(call corner_spef,$(1),$(4)) \
  CHECK_LIBS="$(CHECK_CORNER_LIBS_$(1))" \
  timeout 1800 openroad -no_init -exit -threads 2 scripts/checks/fire_strobe.tcl > $(5) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note:) ' $(5); \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(5); then echo "FAIL fire strobe $(1): openroad exit $$status (log $(5))"; fi; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(5); then echo "FAIL fire strobe $(1): no verdict (log $(5))"; status=1; fi; \
  exit $$status )
endef

check-fire-strobe:
	mkdir -p $(FIRE_STROBE_OUT)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  $(call fire_strobe_run,$(corner),$(CHECK_CONSTRAINTS)/phdp_func.sdc,$(CHECK_ODB),$(CHECK_SPEF),$(FIRE_STROBE_OUT)/$(corner).log) || status=1;) \
	exit $$status

# The same database at the typical corner must fail with the strobe pins under a 60 pF cable, four times the
# pads' largest tabled load, and with core_clk at 6 ns, and must pass with the SDC as it is.
test-check-fire-strobe:
	mkdir -p $(FIRE_STROBE_CASE)
	cat $(CHECK_CONSTRAINTS)/phdp_func.sdc tests/cases/fire_strobe_heavy_load.sdc > $(FIRE_STROBE_CASE)/heavy_load.sdc
	sed 's/^\(create_clock -name core_clk -period\) [0-9.]* /\1 6.0 /' $(CHECK_CONSTRAINTS)/phdp_func.sdc > $(FIRE_STROBE_CASE)/fast_clock.sdc
	grep -q '^create_clock -name core_clk -period 6.0 ' $(FIRE_STROBE_CASE)/fast_clock.sdc
	$(call fire_strobe_run,typ,$(CHECK_CONSTRAINTS)/phdp_func.sdc,$(CHECK_ODB),$(CHECK_SPEF),$(FIRE_STROBE_CASE)/as_signed.log) || \
	  { echo "FAIL test-check-fire-strobe: the check failed the database under its own SDC"; exit 1; }
	if $(call fire_strobe_run,typ,$(FIRE_STROBE_CASE)/heavy_load.sdc,$(CHECK_ODB),$(CHECK_SPEF),$(FIRE_STROBE_CASE)/heavy_load.log); \
	  then echo "FAIL test-check-fire-strobe: the check passed the strobes under a 60 pF load"; exit 1; fi
	grep -q '^FAIL fire strobe typ: input side ' $(FIRE_STROBE_CASE)/heavy_load.log || \
	  { echo "FAIL test-check-fire-strobe: the 60 pF case did not fail on its sum"; exit 1; }
	if $(call fire_strobe_run,typ,$(FIRE_STROBE_CASE)/fast_clock.sdc,$(CHECK_ODB),$(CHECK_SPEF),$(FIRE_STROBE_CASE)/fast_clock.log); \
	  then echo "FAIL test-check-fire-strobe: the check passed with core_clk at 6 ns"; exit 1; fi
	grep -q '^FAIL fire strobe typ: .* core_clk period of 6.0000 ns' $(FIRE_STROBE_CASE)/fast_clock.log || \
	  { echo "FAIL test-check-fire-strobe: the 6 ns case did not fail against a 6 ns period"; exit 1; }
	if $(call fire_strobe_run,typ,$(CHECK_CONSTRAINTS)/phdp_func.sdc,$(FIRE_STROBE_CASE)/missing.odb,$(CHECK_SPEF),$(FIRE_STROBE_CASE)/missing.log); \
	  then echo "FAIL test-check-fire-strobe: the check passed a missing database"; exit 1; fi
	grep -q '^FAIL fire strobe typ: $(FIRE_STROBE_CASE)/missing.odb missing' $(FIRE_STROBE_CASE)/missing.log || \
	  { echo "FAIL test-check-fire-strobe: the missing database was not named"; exit 1; }
	@echo "PASS test-check-fire-strobe: the check passes the database under its SDC and fails it under a 60 pF load, with core_clk at 6 ns and when missing"

# ELECTRICAL
# Every pin's load and slew against the Liberty and SDC limits, at every corner in every mode, on the final
# database with the flow's extraction: the nominal SPEF at typical and its scaled copies at slow and fast,
# as the fire strobe check reads them. The SRAMs' views are the flow's run-time copies, whose A_DOUT load
# limit is in pF (see the Makefile).
ELECTRICAL_OUT := $(CHECKS_OUT)/electrical
ELECTRICAL_CASE := $(CHECKS_OUT)/tests/electrical
electrical_libs = $(filter-out $(CHECK_LIB)/RM_%,$(CHECK_CORNER_LIBS_$(1))) \
  $(patsubst $(CHECK_LIB)/%,$(BUILD_DIR)/kit/%,$(filter $(CHECK_LIB)/RM_%,$(CHECK_CORNER_LIBS_$(1))))

.PHONY: check-electrical test-check-electrical

# $(1) corner, $(2) mode, $(3) SDC, $(4) database, $(5) SPEF, $(6) libraries, $(7) log
define electrical_run
( CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SDC=$(3) CHECK_ODB=$(4) CHECK_SPEF=$(5) CHECK_LIBS="$(6)" \
  CHECK_BOARD_PINS="$(CHECK_BOARD_PINS)" CHECK_LOG=$(7) \
  timeout 1800 openroad -no_init -exit -threads 2 scripts/checks/electrical.tcl > $(7) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note:) |^  \S' $(7); \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(7); then echo "FAIL electrical $(1) $(2): openroad exit $$status (log $(7))"; fi; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(7); then echo "FAIL electrical $(1) $(2): no verdict (log $(7))"; status=1; fi; \
  exit $$status )
endef

check-electrical: $(SRAM_VIEWS)
	mkdir -p $(ELECTRICAL_OUT)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  $(call electrical_run,$(corner),$(mode),$(CHECK_CONSTRAINTS)/phdp_$(mode).sdc,$(CHECK_ODB),$(call corner_spef,$(corner),$(CHECK_SPEF)),$(call electrical_libs,$(corner)),$(ELECTRICAL_OUT)/$(corner)_$(mode).log) || status=1;)) \
	exit $$status

# A small placed design must pass as it is, and fail with 150 more inverter inputs on its buf_1's net
# (about 420 fF against 300), with its SDC's slew limit at 50 ps, and without its SPEF.
ELECTRICAL_CASE_LIB := $(CHECK_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib

test-check-electrical:
	mkdir -p $(ELECTRICAL_CASE)/good $(ELECTRICAL_CASE)/heavy
	CASE_OUT=$(ELECTRICAL_CASE)/good openroad -no_init -exit tests/cases/electrical_small.tcl > $(ELECTRICAL_CASE)/good/build.log 2>&1
	CASE_EXTRA_LOADS=150 CASE_OUT=$(ELECTRICAL_CASE)/heavy openroad -no_init -exit tests/cases/electrical_small.tcl \
	  > $(ELECTRICAL_CASE)/heavy/build.log 2>&1
	{ cat tests/cases/electrical_small.sdc; echo 'set_max_transition 0.05 [current_design]'; } > $(ELECTRICAL_CASE)/tight.sdc
	$(call electrical_run,slow,small,tests/cases/electrical_small.sdc,$(ELECTRICAL_CASE)/good/electrical_small.odb,$(ELECTRICAL_CASE)/good/electrical_small.spef,$(ELECTRICAL_CASE_LIB),$(ELECTRICAL_CASE)/good.log) || \
	  { echo "FAIL test-check-electrical: the check failed the small design as it is"; exit 1; }
	if $(call electrical_run,slow,small,tests/cases/electrical_small.sdc,$(ELECTRICAL_CASE)/heavy/electrical_small.odb,$(ELECTRICAL_CASE)/heavy/electrical_small.spef,$(ELECTRICAL_CASE_LIB),$(ELECTRICAL_CASE)/heavy.log); \
	  then echo "FAIL test-check-electrical: the check passed a buf_1 with 150 more loads"; exit 1; fi
	grep -q '^  max capacitance u_drive/X ' $(ELECTRICAL_CASE)/heavy.log || \
	  { echo "FAIL test-check-electrical: the heavy case did not fail on u_drive/X's load"; exit 1; }
	if $(call electrical_run,slow,tight,$(ELECTRICAL_CASE)/tight.sdc,$(ELECTRICAL_CASE)/good/electrical_small.odb,$(ELECTRICAL_CASE)/good/electrical_small.spef,$(ELECTRICAL_CASE_LIB),$(ELECTRICAL_CASE)/tight.log); \
	  then echo "FAIL test-check-electrical: the check passed a 50 ps slew limit"; exit 1; fi
	grep -q '^  max slew ' $(ELECTRICAL_CASE)/tight.log || \
	  { echo "FAIL test-check-electrical: the 50 ps case did not fail on a slew"; exit 1; }
	if $(call electrical_run,slow,small,tests/cases/electrical_small.sdc,$(ELECTRICAL_CASE)/good/electrical_small.odb,$(ELECTRICAL_CASE)/missing.spef,$(ELECTRICAL_CASE_LIB),$(ELECTRICAL_CASE)/missing.log); \
	  then echo "FAIL test-check-electrical: the check passed without its SPEF"; exit 1; fi
	grep -q '^FAIL electrical slow small: $(ELECTRICAL_CASE)/missing.spef missing' $(ELECTRICAL_CASE)/missing.log || \
	  { echo "FAIL test-check-electrical: the missing SPEF was not named"; exit 1; }
	@echo "PASS test-check-electrical: the check passes the small design and fails it with 150 more loads, a 50 ps slew limit and no SPEF"

# ALL CHECKS
# Every check runs, whatever the ones before it gave, and the last line counts them.
CHECK_TARGETS := check-xprop check-gating check-bsdl check-tm2 check-scan check-clock-slew check-power \
  check-top-layer check-square check-fire-strobe check-electrical
TEST_CHECK_TARGETS := $(addprefix test-,$(CHECK_TARGETS))

# $(1) targets, $(2) name of the summary
define run_all
@passed=0; failed=0; \
for target in $(1); do \
  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "$(2): $$target failed"; fi; \
done; \
echo "$(2): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

checks:
	$(call run_all,$(CHECK_TARGETS),checks)

test-checks:
	$(call run_all,$(TEST_CHECK_TARGETS),test-checks)
