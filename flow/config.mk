# DESIGN
export DESIGN_NAME = phdp_chip
export DESIGN_NICKNAME = phdp
export PLATFORM = ihp-sg13g2

export PROJECT_HOME := $(or $(PROJECT_HOME),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..))
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
export SDC_FILE = $(PROJECT_HOME)/constraints/phdp_func.sdc

# MACROS AND PADS
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
KIT_VIEWS = $(FLOW_HOME)/platforms/$(PLATFORM)

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_VIEWS)/lef/$(m).lef) \
                         $(KIT_VIEWS)/lef/sg13g2_io.lef \
                         $(KIT_VIEWS)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(KIT_VIEWS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(KIT_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(KIT_VIEWS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
# The SRAMs ship their fast view at -55 C only; it stands in for fast_1p32V_m40C.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(KIT_VIEWS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_VIEWS)/gds/$(m).gds) \
                        $(KIT_VIEWS)/gds/sg13g2_io.gds \
                        $(KIT_VIEWS)/gds/bondpad_70x70.gds
export CORNERS = slow fast

# SYNTHESIS
# Synthesis maps at the slow corner, where the 85 MHz target is judged.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_SCRIPT = $(PROJECT_HOME)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 11765
export DONT_BUFFER_PORTS = 1

# The platform bars sg13g2_slgcp_1, which the clock gates need, and leaves the pads free, so that ABC
# takes input pads for buffers. The root Makefile passes this list on make's command line, since the
# platform appends to any list set here.
export PHDP_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# FLOOR PLAN AND ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
