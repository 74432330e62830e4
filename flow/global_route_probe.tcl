source flow/setup.tcl
load_stage place
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl

# GLOBAL ROUTE
# The probe judges the placement only: it writes a congestion report and saves nothing back.
source flow/routing.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -allow_congestion -congestion_iterations 15 -congestion_report_file $report_dir/congestion.rpt -verbose

# TIMING WITH ROUTE PARASITICS
estimate_parasitics -global_routing
foreach corner {slow fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  puts [format "TIMING %s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]
}
