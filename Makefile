SHELL := /bin/bash

NUM_CORES ?= 8
BUILD_DIR ?= build/phdp
OUT := $(CURDIR)/$(BUILD_DIR)
ORFS_RESULTS := $(OUT)/orfs/results/ihp-sg13g2/phdp/base

VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
export VERILOG_FILES BUILD_DIR NUM_CORES

# The platform appends sg13g2_slgcp_1 to any list set in the design configuration, so the list goes on
# make's command line.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(OUT)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, a value in farads, which stops repair_design
# (RSZ-0169). The flow reads run-time copies that give 0.064 pF, the end of the views' own load tables.
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS := $(foreach m,2048x64 512x64 256x48,$(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
  $(BUILD_DIR)/kit/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(c).lib))

$(BUILD_DIR)/kit/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

STAGE_SCRIPTS := flow/setup.tcl $(SRAM_VIEWS)
# The stages read the mission mode's SDC only; the test modes' SDCs are sign-off's.
SDC_FILES := constraints/phdp_func.sdc constraints/phdp_repair.sdc

.PHONY: synth floorplan pdn place cts route eco final ci-flow check-floorplan test-check-floorplan groute-probe picture clean

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(VERILOG_FILES) flow/config.mk flow/synth.tcl constraints/phdp_func.sdc
	mkdir -p $(BUILD_DIR)/logs
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(OUT)/orfs/reports/ihp-sg13g2/phdp/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt

# FLOOR PLAN, GRID AND PLACEMENT
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/scan.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place.log; test $${PIPESTATUS[0]} -eq 0

# CLOCK TREE
cts: $(BUILD_DIR)/cts.odb

# The tree stage repairs hold with both corners loaded, and then hold into head_clk in a session of the
# fast corner alone (flow/cts_hold.tcl).
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/cts_hold.tcl flow/link_port.tcl flow/scan_port.tcl \
  $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts.log; test $${PIPESTATUS[0]} -eq 0
	VIEW_CORNER=fast $(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts_hold.log; test $${PIPESTATUS[0]} -eq 0

# ROUTING AND ECO
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/route.log; test $${PIPESTATUS[0]} -eq 0

# Parasitics for a stage come from a session of their own, since extraction drops the router's patches from
# the database it runs on. Each writes the nominal SPEF and, beside it, the slow and fast corners' (_slow,
# _fast), which the ECO passes read.
$(BUILD_DIR)/route.spef $(BUILD_DIR)/eco_1.spef $(BUILD_DIR)/eco_2.spef $(BUILD_DIR)/eco_3.spef $(BUILD_DIR)/eco_4.spef \
  $(BUILD_DIR)/antenna.spef $(BUILD_DIR)/closing.spef $(BUILD_DIR)/head_fast.spef $(BUILD_DIR)/mend.spef \
  $(BUILD_DIR)/fast_hold.spef $(BUILD_DIR)/slew.spef $(BUILD_DIR)/slow_hold.spef: \
  $(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.odb flow/extract.tcl
	EXTRACT_STAGE=$* EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The ECO stage runs five passes. Each repairs the database before it on that database's parasitics,
# routes only the nets that it touched, and places diodes for the antenna misses of that route; a pass that
# finds nothing to repair leaves the route as it is. The last two only resize cells and mend hold
# (ECO_FINISH), so that the final route has no net that a repair has sized without its wire.
ECO_INPUTS := flow/eco.tcl flow/link_port.tcl flow/scan_port.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)

$(BUILD_DIR)/eco_1.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(ECO_INPUTS)
	ECO_SOURCE=route ECO_TARGET=eco_1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_1.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/eco_2.odb: $(BUILD_DIR)/eco_1.odb $(BUILD_DIR)/eco_1.spef $(ECO_INPUTS)
	ECO_SOURCE=eco_1 ECO_TARGET=eco_2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_2.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/eco_3.odb: $(BUILD_DIR)/eco_2.odb $(BUILD_DIR)/eco_2.spef $(ECO_INPUTS)
	ECO_SOURCE=eco_2 ECO_TARGET=eco_3 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_3.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/eco_4.odb: $(BUILD_DIR)/eco_3.odb $(BUILD_DIR)/eco_3.spef $(ECO_INPUTS)
	ECO_FINISH=1 ECO_SOURCE=eco_3 ECO_TARGET=eco_4 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_4.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco_4.odb $(BUILD_DIR)/eco_4.spef $(ECO_INPUTS)
	ECO_FINISH=1 ECO_SOURCE=eco_4 ECO_TARGET=eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_5.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The antenna stage routes again each net still over the antenna ratio, with its diodes, and a last
# finishing pass repairs setup and hold on that route's parasitics (r44: -0.089 ns at sign-off after the
# fifth pass rerouted the two nets of the cell it resized).
$(BUILD_DIR)/antenna.odb: $(BUILD_DIR)/eco.odb flow/antenna.tcl flow/routing.tcl $(STAGE_SCRIPTS)
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(BUILD_DIR)/logs/antenna.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/closing.odb: $(BUILD_DIR)/antenna.odb $(BUILD_DIR)/antenna.spef $(ECO_INPUTS)
	ECO_FINISH=1 ECO_SOURCE=antenna ECO_TARGET=closing $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/closing.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The head outputs' delay cells are sized again in sessions of one corner each, the fast one first, on the
# closing pass's route (flow/head_hold.tcl).
HEAD_INPUTS := flow/head_hold.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)

$(BUILD_DIR)/head_fast.odb: $(BUILD_DIR)/closing.odb $(BUILD_DIR)/closing.spef $(HEAD_INPUTS)
	VIEW_CORNER=fast HEAD_STRIP=1 HEAD_SOURCE=closing HEAD_TARGET=head_fast $(OPENROAD) flow/head_hold.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/head_fast.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/head.odb: $(BUILD_DIR)/head_fast.odb $(BUILD_DIR)/head_fast.spef $(HEAD_INPUTS)
	VIEW_CORNER=slow HEAD_SOURCE=head_fast HEAD_TARGET=head $(OPENROAD) flow/head_hold.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/head.log; test $${PIPESTATUS[0]} -eq 0

# The head stage's extraction takes another name, since its corner files would be head_fast.spef, the
# nominal extraction of the head stage's fast session.
$(BUILD_DIR)/head_extracted.spef: $(BUILD_DIR)/head.odb flow/extract.tcl
	EXTRACT_STAGE=head EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_head.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The last misses at sign-off are mended on the head stage's route in a session of the slow corner alone
# (flow/mend.tcl), which also writes the chain list that the mended scan links give.
$(BUILD_DIR)/mend.odb: $(BUILD_DIR)/head.odb $(BUILD_DIR)/head_extracted.spef flow/mend.tcl flow/link_port.tcl flow/routing.tcl \
  $(STAGE_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=slow MEND_SOURCE=head MEND_TARGET=mend $(OPENROAD) flow/mend.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/mend.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/mend_chains.txt: $(BUILD_DIR)/mend.odb ;

# Hold is mended again in a session of the fast corner alone on the mend stage's route
# (flow/corner_hold.tcl).
$(BUILD_DIR)/fast_hold.odb: $(BUILD_DIR)/mend.odb $(BUILD_DIR)/mend.spef flow/corner_hold.tcl flow/loads.tcl \
  flow/antenna_rounds.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=fast HOLD_SOURCE=mend HOLD_TARGET=fast_hold $(OPENROAD) flow/corner_hold.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/fast_hold.log; test $${PIPESTATUS[0]} -eq 0

# Long wires that the mend stage's route left over the slew limit, SRAM pins within 10% of theirs, and
# output pins whose load is over 90% of their max_capacitance are buffered in a session of the slow corner
# alone on the fast hold stage's route, with antenna rounds after its route (flow/slew.tcl, flow/loads.tcl).
$(BUILD_DIR)/slew.odb: $(BUILD_DIR)/fast_hold.odb $(BUILD_DIR)/fast_hold.spef flow/slew.tcl flow/loads.tcl \
  flow/antenna_rounds.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=slow SLEW_SOURCE=fast_hold SLEW_TARGET=slew $(OPENROAD) flow/slew.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/slew.log; test $${PIPESTATUS[0]} -eq 0

# Where the slew stage buffers a hold delay cell's long wire into an SRAM pin, the edge comes earlier and
# faster, and in r56 two SRAM pins then missed hold (-0.048 ns at slow). Hold is mended again on its route
# in a session of the slow corner alone, with delay cells where setup has 1 ns to spare
# (flow/corner_hold.tcl).
$(BUILD_DIR)/slow_hold.odb: $(BUILD_DIR)/slew.odb $(BUILD_DIR)/slew.spef flow/corner_hold.tcl flow/loads.tcl \
  flow/antenna_rounds.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=slow HOLD_SETUP_MIN=1.0 HOLD_SOURCE=slew HOLD_TARGET=slow_hold $(OPENROAD) flow/corner_hold.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/slow_hold.log; test $${PIPESTATUS[0]} -eq 0

# The electrical stage reads loads, slews and hold at the slow corner on the slow hold stage's route and
# mends them in rounds, each on an extraction of the round before, until a reading finds nothing to mend
# (flow/electrical.tcl). Its rounds' databases and parasitics keep the round's number.
$(BUILD_DIR)/electrical.odb: $(BUILD_DIR)/slow_hold.odb $(BUILD_DIR)/slow_hold.spef flow/electrical.tcl flow/loads.tcl \
  flow/extract.tcl flow/antenna_rounds.tcl flow/routing.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	VIEW_CORNER=slow ELECTRICAL_SOURCE=slow_hold ELECTRICAL_TARGET=electrical $(OPENROAD) flow/electrical.tcl 2>&1 | \
	  tee $(BUILD_DIR)/logs/electrical.log; test $${PIPESTATUS[0]} -eq 0

# FINAL_STAGE=route takes the routed database as it is, without the ECO stage.
FINAL_STAGE ?= electrical

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/final.tcl $(STAGE_SCRIPTS)
	FINAL_STAGE=$(FINAL_STAGE) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/final.log; test $${PIPESTATUS[0]} -eq 0

# The final stage writes its DEF, netlists, abstract and die size beside the database.
$(BUILD_DIR)/final.def $(BUILD_DIR)/final_die.args $(BUILD_DIR)/final.v $(BUILD_DIR)/final_powered.v \
  $(BUILD_DIR)/final.lef: $(BUILD_DIR)/final.odb ;

# HAND-OFF VIEWS
# GDS, abstract, netlists, parasitics, a timing model for each corner and the constraints of each mode, all
# under views/. The powered netlist is the one for LVS.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEW_DIR)/phdp_chip.gds $(VIEW_DIR)/phdp_chip.lef $(VIEW_DIR)/phdp_chip.v $(VIEW_DIR)/phdp_chip_powered.v \
  $(VIEW_DIR)/phdp_chip.spef $(VIEW_DIR)/phdp_chip_slow.spef $(VIEW_DIR)/phdp_chip_fast.spef $(foreach c,$(VIEW_CORNERS),$(VIEW_DIR)/phdp_chip_$(c).lib) \
  $(foreach m,func scan_shift mbist bscan,$(VIEW_DIR)/phdp_chip_$(m).sdc)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_DIR)/phdp_chip.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/phdp_chip.lef $(VIEW_DIR)/phdp_chip.v $(VIEW_DIR)/phdp_chip_powered.v: $(BUILD_DIR)/final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/final.lef $(VIEW_DIR)/phdp_chip.lef
	cp $(BUILD_DIR)/final.v $(VIEW_DIR)/phdp_chip.v
	cp $(BUILD_DIR)/final_powered.v $(VIEW_DIR)/phdp_chip_powered.v

$(VIEW_DIR)/phdp_chip.spef: $(BUILD_DIR)/final.odb flow/extract.tcl
	mkdir -p $(@D)
	EXTRACT_STAGE=final EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_final.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(VIEW_DIR)/phdp_chip_slow.spef $(VIEW_DIR)/phdp_chip_fast.spef: $(VIEW_DIR)/phdp_chip.spef ;

$(VIEW_DIR)/phdp_chip_%.lib: $(VIEW_DIR)/phdp_chip.spef flow/views.tcl $(STAGE_SCRIPTS)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(VIEW_DIR)/phdp_chip_%.sdc: constraints/phdp_%.sdc
	mkdir -p $(@D)
	cp $< $@

# CHECKS
# A later stage's database is checked with CHECK_STAGE, and its utilization on the placement in
# CHECK_PLACEMENT_ODB.
CHECK_STAGE ?= place
CHECK_PLACEMENT_ODB ?=

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) CHECK_PLACEMENT_ODB=$(CHECK_PLACEMENT_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with a macro turned away from its channel.
test-check-floorplan: $(BUILD_DIR)/place.odb
	CHECK_CASE=tests/cases/macro_turned.tcl $(OPENROAD) scripts/check_floorplan.tcl; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed a bad floor plan"; exit 1; fi
	CHECK_CASE=tests/cases/scan_forked.tcl $(OPENROAD) scripts/check_floorplan.tcl; \
	  if [ $$? -eq 0 ]; then echo "check_floorplan passed a forked scan chain"; exit 1; fi

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) place NUM_CORES=$(NUM_CORES)
	$(MAKE) check-floorplan test-check-floorplan NUM_CORES=$(NUM_CORES)

clean:
	rm -rf $(BUILD_DIR)

# GLOBAL ROUTE PROBE
# Judges a placement by global-route overflow and slack with route parasitics, on a scratch session.
groute-probe: $(BUILD_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route_probe.tcl 2>&1 | tee $(BUILD_DIR)/logs/groute_probe.log; \
	  test $${PIPESTATUS[0]} -eq 0

# LAYOUT PICTURE
# Saves build/phdp/pictures/STAGE.png of a stage's database, place by default.
PICTURE_STAGE ?= place
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) scripts/layout_picture.tcl

# CLOCK REPORT
# Clock cells by role, hold cells by path, capacitance behind each gate, arrivals by unit, SRAM clock leads,
# clock-pin slew and slack of one database, in func and mbist, one corner a session as sign-off times them.
# Without CLOCK_REPORT_SPEF the report estimates placement parasitics; a SPEF path holds CORNER for the corner.
CLOCK_REPORT_ODB ?= $(BUILD_DIR)/cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT_OUT ?= $(BUILD_DIR)/clock_report
.PHONY: clock-report test-clock-report

define clock_report_run
VIEW_CORNER=$(2) CLOCK_REPORT_MODE=$(1) CLOCK_REPORT_ODB=$(3) CLOCK_REPORT_SPEF=$(4) $(OPENROAD) scripts/clock_report.tcl \
  > $(5)/$(1)_$(2).txt 2>&1
endef

clock-report:
	mkdir -p $(CLOCK_REPORT_OUT)
	$(foreach mode,func mbist,$(foreach corner,slow fast,\
	  $(call clock_report_run,$(mode),$(corner),$(CLOCK_REPORT_ODB),$(CLOCK_REPORT_SPEF),$(CLOCK_REPORT_OUT)) || \
	  { tail -n 5 $(CLOCK_REPORT_OUT)/$(mode)_$(corner).txt; exit 1; };))
	grep -h -E '^(PLACED|HOLD CELLS [0-9]|TIMING|CLOCK PIN|CORE_CLK|FIRST)' $(CLOCK_REPORT_OUT)/*.txt

# A missing database and a SPEF that is not there must stop the report.
test-clock-report:
	mkdir -p $(BUILD_DIR)/clock_report_tests
	if $(call clock_report_run,func,slow,$(BUILD_DIR)/missing.odb,,$(BUILD_DIR)/clock_report_tests); then \
	  echo "FAIL test-clock-report: the report ran on a missing database"; exit 1; fi
	grep -q '^FAIL clock-report: .*missing.odb missing' $(BUILD_DIR)/clock_report_tests/func_slow.txt
	if $(call clock_report_run,func,slow,$(CLOCK_REPORT_ODB),$(BUILD_DIR)/missing_CORNER.spef,$(BUILD_DIR)/clock_report_tests); then \
	  echo "FAIL test-clock-report: the report ran with a missing SPEF"; exit 1; fi
	grep -q '^FAIL clock-report: .*missing_slow.spef missing' $(BUILD_DIR)/clock_report_tests/func_slow.txt
	@echo "PASS test-clock-report: the report stops on a missing database and on a missing SPEF"

# VERIFICATION
SIGNOFF_CONFIG := signoff/phdp.toml

.PHONY: ci test-model test-units test-formal signoff-ci early

test-model:
	python3 -m pytest -q model/tests

test-units:
	$(MAKE) -C tests/unit
	$(MAKE) -C tests/unit/halftone
	$(MAKE) -C tests/unit/backend
	$(MAKE) -C tests/unit/link

# Equivalence of surviving mutants to the design, with each proof's bad input.
test-formal:
	$(MAKE) -C tests/formal

signoff-ci:
	rm -rf build/signoff/ci
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

early: $(BUILD_DIR)/place.odb
	rm -rf build/signoff/early
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.odb -j $(NUM_CORES) --out build/signoff/early

# The sign-off tool's function checks and the layout half run side by side, each on NUM_CORES threads.
.PHONY: ci-layout
ci-layout: ci-flow
	$(MAKE) --no-print-directory early NUM_CORES=$(NUM_CORES)

ci: test-model test-units test-formal test-check-electrical
	$(MAKE) --no-print-directory -j 2 signoff-ci ci-layout NUM_CORES=$(NUM_CORES)

# POWER AND IR BY WORKLOAD
# Sign-off's power and IR checks with each of the bench's workloads on the final files, against the same
# limits; full_load is the one that signs off.
POWER_WORKLOADS := idle two_ink full_load
.PHONY: power-workloads $(addprefix power-workload-,$(POWER_WORKLOADS))
power-workloads: $(addprefix power-workload-,$(POWER_WORKLOADS))
	set -o pipefail; python3 scripts/power_ir_table.py --commit $$(git rev-parse --short HEAD) \
	  $(foreach w,$(POWER_WORKLOADS),$(w)=build/signoff/power_$(w)/report.json) | tee build/signoff/power_ir.txt

$(addprefix power-workload-,$(POWER_WORKLOADS)): power-workload-%:
	signoff run $(SIGNOFF_CONFIG) -D workload=$* --only power,ir -j $(NUM_CORES) --out build/signoff/power_$*

# SIGN-OFF
# Builds the chip to a filled, sealed GDS and its views, then runs sign-off and every own check on the final
# files. Both always run, and the target fails if either fails. A sign-off verdict of OPEN (every miss listed
# in signoff/pending) passes here.
FINAL_CHECK_VARS := CHECK_NETLIST=$(BUILD_DIR)/final.v BSDL_NETLIST=$(BUILD_DIR)/final.v \
  CHECK_ODB=$(BUILD_DIR)/final.odb CHECK_SPEF=$(VIEW_DIR)/phdp_chip.spef CHECK_GDS=$(BUILD_DIR)/final.gds \
  POWER_NETLIST=$(BUILD_DIR)/final.v POWER_SPEF=$(VIEW_DIR)/phdp_chip.spef

# $(1) configuration, $(2) build folder, $(3) own checks' settings
define signoff_run
@status=0; \
$(MAKE) --no-print-directory check-power $(3) > $(2)/logs/check_power.log 2>&1 & power=$$!; \
$(MAKE) --no-print-directory checks check-floorplan $(3) NUM_CORES=$(NUM_CORES) \
  CHECK_TARGETS="$(filter-out check-power,$(CHECK_TARGETS))" > $(2)/logs/checks.log 2>&1 & checks=$$!; \
signoff run $(1) -j $(NUM_CORES) --record 2>&1 | tee $(2)/logs/signoff.log; \
test $${PIPESTATUS[0]} -eq 0 || status=1; \
wait $$checks || status=1; \
cat $(2)/logs/checks.log; \
wait $$power && echo "check-power passed" || { status=1; echo "check-power failed"; }; \
cat $(2)/logs/check_power.log; \
exit $$status
endef

.PHONY: signoff
# The own checks run beside sign-off, and the power check beside the others, since its bench runs take up
# to an hour.
signoff:
	$(MAKE) $(BUILD_DIR)/final.gds views NUM_CORES=$(NUM_CORES)
	rm -rf build/signoff/phdp
	$(call signoff_run,$(SIGNOFF_CONFIG),$(BUILD_DIR),$(FINAL_CHECK_VARS))

include mk/checks.mk
include mk/gds.mk
