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
