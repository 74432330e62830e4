# GDS
# GDS_DIR holds the final stage's final.def and final_die.args and takes final.gds; the steps between
# stay in GDS_DIR/gds.
GDS_DIR ?= build/phdp
GDS_WORK := $(GDS_DIR)/gds
GDS_LOGS := $(GDS_DIR)/logs
GDS_TOP := phdp_chip
GDS_THREADS ?= $(or $(NUM_CORES),4)
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
GDS_CHECK := $(GDS_PYTHON) scripts/gds/check_gds.py --def $(GDS_DIR)/final.def --top $(GDS_TOP)

GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
GDS_LEFS := $(addprefix $(GDS_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  $(addsuffix .lef,$(GDS_MACROS)))
GDS_LAYOUTS := $(addprefix $(GDS_PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds \
  $(addsuffix .gds,$(GDS_MACROS)))

# The SRAM layouts carry bit-kit cells with no shapes of their own; the platform lets the same ones pass.
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: gds gds-density gds-drc

gds: $(GDS_DIR)/final.gds

# TECHNOLOGY FOR THE DEF READER
# KLayout takes the LEF paths of a .lyt relative to the folder of the DEF it reads. Made for another
# folder, the LEF vias are dropped with a warning only, so the reference is GDS_DIR and the stream step
# checks the vias.
$(GDS_WORK)/stream.lyt: $(GDS_PLATFORM)/sg13g2.lyt $(GDS_LEFS)
	mkdir -p $(GDS_WORK) $(GDS_LOGS)
	$(GDS_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(GDS_DIR) --map-files $(GDS_PLATFORM)/sg13g2.map

# STREAM
$(GDS_WORK)/stream.gds: $(GDS_DIR)/final.def $(GDS_WORK)/stream.lyt $(GDS_LAYOUTS) $(FLOW_HOME)/util/def2stream.py \
  scripts/gds/check_gds.py
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(GDS_TOP) \
	  -rd in_def=$(realpath $(GDS_DIR))/final.def -rd in_files="$(GDS_LAYOUTS)" -rd seal_file= \
	  -rd out_file=$(GDS_WORK)/stream_unchecked.gds -rd tech_file=$(GDS_WORK)/stream.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(GDS_LOGS)/gds_stream.log
	! grep -q 'Invalid via name' $(GDS_LOGS)/gds_stream.log
	set -o pipefail; $(GDS_CHECK) --stage stream $(GDS_WORK)/stream_unchecked.gds 2>&1 | tee -a $(GDS_LOGS)/gds_stream.log
	mv $(GDS_WORK)/stream_unchecked.gds $@

# SEAL RING
# The kit's sealring.py hands width to the cell's Y axis and height to its X axis, so the die's width goes
# in as height. The check stops the step if the ring comes out turned, as it would once the kit is fixed.
$(GDS_WORK)/sealed.gds: $(GDS_WORK)/stream.gds $(GDS_DIR)/final_die.args
	set -eo pipefail; \
	width=$$(grep -o 'width=[0-9.]*' $(GDS_DIR)/final_die.args | cut -d= -f2); \
	height=$$(grep -o 'height=[0-9.]*' $(GDS_DIR)/final_die.args | cut -d= -f2); \
	test -n "$$width" -a -n "$$height"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(GDS_KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$height -rd height=$$width \
	  -rd input=$< -rd output=$(GDS_WORK)/sealed_unchecked.gds 2>&1 | tee $(GDS_LOGS)/gds_seal.log
	set -o pipefail; $(GDS_CHECK) --stage seal $(GDS_WORK)/sealed_unchecked.gds 2>&1 | tee -a $(GDS_LOGS)/gds_seal.log
	mv $(GDS_WORK)/sealed_unchecked.gds $@

# FILL
# The fill leaves out the northeast square, which it reads from the floor plan's obstructions in the DEF.
$(GDS_DIR)/final.gds: $(GDS_WORK)/sealed.gds $(GDS_DIR)/final.def scripts/gds/fill.py scripts/gds/northeast_square.py \
  scripts/gds/check_gds.py
	set -o pipefail; $(GDS_PYTHON) scripts/gds/fill.py $< $(GDS_WORK)/filled_unchecked.gds --def $(GDS_DIR)/final.def \
	  --top $(GDS_TOP) 2>&1 | tee $(GDS_LOGS)/gds_fill.log
	set -o pipefail; $(GDS_CHECK) --stage fill $(GDS_WORK)/filled_unchecked.gds 2>&1 | tee -a $(GDS_LOGS)/gds_fill.log
	mv $(GDS_WORK)/filled_unchecked.gds $@

# KIT DRC
# The density deck alone takes 10 to 20 minutes on this die and the full deck more. Each of the full deck's
# parallel parts runs as many threads as --density_thr asks for, so the parts get one each.
gds-density: $(GDS_DIR)/final.gds
	rm -rf $(GDS_WORK)/density
	set -o pipefail; $(GDS_PYTHON) $(GDS_KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=$(GDS_TOP) \
	  --density_only --density_thr=$(GDS_THREADS) --run_dir=$(GDS_WORK)/density 2>&1 | tee $(GDS_LOGS)/gds_density.log

gds-drc: $(GDS_DIR)/final.gds
	rm -rf $(GDS_WORK)/drc
	set -o pipefail; $(GDS_PYTHON) $(GDS_KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=$(GDS_TOP) \
	  --mp=$(GDS_THREADS) --density_thr=1 --run_dir=$(GDS_WORK)/drc 2>&1 | tee $(GDS_LOGS)/gds_drc.log

# KIT DRC BY CELL
# The full deck's markers by rule and by the kit cell they lie in, held against the kit cells placed once each
# as the kit ships them. These targets only read GDS_DRC_LAYOUT and GDS_DRC_DEF and never remake them, so a
# release's files can be checked where they are. GDS_DRC_PIN goes before each run, for example "taskset -c 12-14".
GDS_DRC_LAYOUT ?= $(GDS_DIR)/final.gds
GDS_DRC_DEF ?= $(GDS_DIR)/final.def
GDS_DRC_OUT ?= $(GDS_WORK)/drc_by_cell
GDS_DRC_PIN ?=
GDS_DRC_TIME ?= 6.5h
GDS_DRC_DECK := $(GDS_KIT_KLAYOUT)/tech/drc
GDS_DRC_NAME = $(basename $(notdir $(GDS_DRC_LAYOUT)))
GDS_KIT_CELLS := $(addprefix $(GDS_PLATFORM)/gds/,bondpad_70x70.gds sg13g2_io.gds $(addsuffix .gds,$(GDS_MACROS)))
GDS_DRC_BY_CELL := $(GDS_PYTHON) scripts/gds/drc_by_cell.py --deck-dir $(GDS_DRC_DECK) \
  $(addprefix --kit-library ,$(GDS_KIT_CELLS))
GDS_DRC_PARTS := $(words density $(wildcard $(addprefix $(GDS_DRC_DECK)/rule_decks/,$(addsuffix /*.drc,feol beol forbidden geometry pin))))

.PHONY: gds-drc-kit-cells gds-drc-main gds-drc-extra gds-drc-by-cell test-gds-drc-by-cell

# run_drc.py exits 1 on any marker and goes on when one of its parts crashes, so its status tells nothing: each
# part must have left a log ending in its completion line, and the merged report must be there.
# Arguments: layout, top cell, run folder.
define gds_drc_run
	rm -rf $(3) && mkdir -p $(3)
	$(GDS_DRC_PIN) $(GDS_PYTHON) $(GDS_DRC_DECK)/run_drc.py --path=$(1) --topcell=$(2) --mp=$(GDS_THREADS) \
	  --density_thr=1 --disable_extra_rules --run_dir=$(3) > $(3)/run.log 2>&1 || true
	! grep 'generated an exception' $(3)/run.log
	test $$(ls $(3)/$(basename $(notdir $(1)))_$(2)_*.log | wc -l) -eq $(GDS_DRC_PARTS)
	! grep -L 'completed in' $(3)/$(basename $(notdir $(1)))_$(2)_*.log | grep .
	test -s $(3)/$(basename $(notdir $(1)))_$(2)_full.lyrdb
endef

# KIT CELLS ALONE
gds-drc-kit-cells:
	mkdir -p $(GDS_DRC_OUT)/kit
	$(GDS_PYTHON) scripts/gds/kit_cells_gds.py $(GDS_DRC_OUT)/kit/kit_cells.gds --def $(GDS_DRC_DEF) \
	  $(addprefix --library ,$(GDS_KIT_CELLS)) --known $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds
	$(call gds_drc_run,$(GDS_DRC_OUT)/kit/kit_cells.gds,kit_cells,$(GDS_DRC_OUT)/kit/drc)

# MAIN RULES ON THE LAYOUT
gds-drc-main:
	$(call gds_drc_run,$(GDS_DRC_LAYOUT),$(GDS_TOP),$(GDS_DRC_OUT)/die)

# EXTRA RULES ALONE
# run_drc.py has no switch for the extra rules alone (a --table run leaves them out), so their deck is called as
# run_drc.py calls it, with the switches that deck reads. It prints a line a rule, which KLayout holds back to
# the end unless it writes to a terminal, hence script. On this die it takes hours on its one thread; a
# process stuck in a rule ignores the timeout's TERM, so KILL follows after 2 minutes.
GDS_DRC_EXTRA := $(GDS_DRC_OUT)/extra/$(GDS_DRC_NAME)_$(GDS_TOP)_sg13g2_maximal

gds-drc-extra:
	rm -rf $(GDS_DRC_OUT)/extra && mkdir -p $(GDS_DRC_OUT)/extra
	$(GDS_DRC_PIN) script -qefc "timeout -k 2m $(GDS_DRC_TIME) klayout -b -r $(GDS_DRC_DECK)/rule_decks/sg13g2_maximal.drc \
	  -rd threads=1 -rd run_mode=deep -rd no_recommended=false -rd topcell=$(GDS_TOP) \
	  -rd input=$(abspath $(GDS_DRC_LAYOUT)) -rd report=$(abspath $(GDS_DRC_EXTRA)).lyrdb \
	  -rd log=$(abspath $(GDS_DRC_EXTRA)).log" $(GDS_DRC_OUT)/extra/stdout.log > /dev/null
	grep -q 'maximum ruleSet completed' $(GDS_DRC_EXTRA).log
	test -s $(GDS_DRC_EXTRA).lyrdb

# TABLES
# From the reports the runs above left; the extra rules' report is taken when its run has ended.
gds-drc-by-cell:
	set -o pipefail; $(GDS_DRC_BY_CELL) $(GDS_DRC_OUT)/die/$(GDS_DRC_NAME)_$(GDS_TOP)_full.lyrdb \
	  $(if $(wildcard $(GDS_DRC_EXTRA).lyrdb),$(GDS_DRC_EXTRA).lyrdb) --gds $(GDS_DRC_LAYOUT) --top $(GDS_TOP) \
	  --lone-report $(GDS_DRC_OUT)/kit/drc/kit_cells_kit_cells_full.lyrdb --lone-gds $(GDS_DRC_OUT)/kit/kit_cells.gds \
	  | tee $(GDS_DRC_OUT)/by_cell.txt

# BAD INPUTS
# Each script must fail on each broken input, with its message, and pass the good case.
GDS_DRC_CASE := $(GDS_DRC_BY_CELL) --gds tests/cases/drc_case.gds --top drc_case
GDS_KIT_CASE := $(GDS_PYTHON) scripts/gds/kit_cells_gds.py $(GDS_WORK)/tests/kit_cells.gds \
  $(addprefix --library ,$(GDS_KIT_CELLS)) --known $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds

test-gds-drc-by-cell:
	mkdir -p $(GDS_WORK)/tests
	$(GDS_DRC_CASE) tests/cases/drc_good.lyrdb > $(GDS_WORK)/tests/drc_good.txt || \
	  { echo "FAIL test-gds-drc-by-cell: a good report failed"; exit 1; }
	grep -q '^TV2.b  *bondpad_70x70  *1 ' $(GDS_WORK)/tests/drc_good.txt || \
	  { echo "FAIL test-gds-drc-by-cell: the good report's bond pad marker is not on the bond pad"; exit 1; }
	set -e; for case in missing:'missing report' truncated:'unreadable report' \
	  unknown_rule:'rule TV9.z is not in the deck' unplaced:'has markers but no reference'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(GDS_DRC_CASE) tests/cases/drc_$$name.lyrdb > $(GDS_WORK)/tests/drc_$$name.txt 2>&1; then \
	    echo "FAIL test-gds-drc-by-cell: drc_$$name passed"; exit 1; fi; \
	  grep -q "$$message" $(GDS_WORK)/tests/drc_$$name.txt || \
	    { echo "FAIL test-gds-drc-by-cell: drc_$$name failed without '$$message'"; exit 1; }; \
	done
	if $(GDS_KIT_CASE) --def tests/cases/drc_unknown_master.def > $(GDS_WORK)/tests/drc_unknown_master.txt 2>&1; then \
	  echo "FAIL test-gds-drc-by-cell: the kit cells were written for a master in no library"; exit 1; fi
	grep -q 'found in no library: sg13g2_IOPadUnknown' $(GDS_WORK)/tests/drc_unknown_master.txt
	if $(GDS_KIT_CASE) --def tests/cases/drc_missing.def > $(GDS_WORK)/tests/drc_missing_def.txt 2>&1; then \
	  echo "FAIL test-gds-drc-by-cell: the kit cells were written without a DEF"; exit 1; fi
	grep -q 'missing DEF' $(GDS_WORK)/tests/drc_missing_def.txt
	@echo "PASS test-gds-drc-by-cell: both scripts fail a missing file, an unreadable report, a rule not in the deck, a marker they cannot place and a master in no library, and pass the good case"
