# Places the small clock tree in a 60 um square and writes its database and placement parasitics
# to the folder in env(CASE_OUT).
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog tests/cases/clock_slew_small.v
link_design clock_slew_small
initialize_floorplan -die_area {0 0 60 60} -core_area {5 5 55 55} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_io -density 0.3
detailed_placement
source $platform/setRC.tcl
read_sdc tests/cases/clock_slew_small.sdc
estimate_parasitics -placement -spef_file $env(CASE_OUT)/clock_slew_small.spef
write_db $env(CASE_OUT)/clock_slew_small.odb
