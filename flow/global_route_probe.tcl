source flow/setup.tcl
load_stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "place"}]
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl

# GLOBAL ROUTE
# The probe judges the placement only: it writes a congestion report and saves nothing back.
source flow/routing.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose
set ::global_routed 1

# PICTURES
source scripts/layout_picture.tcl
gui::show "save_layout_pictures groute_probe" false

# TIMING WITH ROUTE PARASITICS
estimate_parasitics -global_routing
report_timing_figures global_route
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3
