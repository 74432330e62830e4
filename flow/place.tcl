source flow/setup.tcl
load_stage pdn
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]

# GLOBAL PLACEMENT
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# REPAIR
# Both corners are loaded, so repair sees slew, load and setup at slow and fast together.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# DETAILED PLACEMENT
# Cells that global placement leaves in the halo between back-to-back macros travel to the nearest channel.
detailed_placement -max_displacement {1500 1500}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  set handle [sta::find_scene $corner]
  puts [format "TIMING %s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [sta::worst_slack_scene $handle max] [sta::total_negative_slack_scene_cmd $handle max] \
    [sta::worst_slack_scene $handle min]]
}
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3

save_stage place
