source flow/setup.tcl
# The route stage routes the tree stage's database; the ECO stage runs it again on its own placement.
set source_stage [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "cts"}]
set target_stage [expr {[info exists ::env(ROUTE_TARGET)] ? $::env(ROUTE_TARGET) : "route"}]
set rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 8}]
load_stage $source_stage
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set report_dir $build_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
source flow/routing.tcl
# The route goes on with the overflow that is left, which the detailed router must clear; its count is in
# the log.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/${target_stage}_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_timing_figures ${target_stage}_global_route

# REPAIR ON THE GLOBAL ROUTE
# Slow-corner setup read -0.93 ns after the tree, -3.00 on the global route and -5.68 on the extracted
# route (r28). The worst path, from the link FIFO's output word to its read count, ran through a nand3_1, an
# xnor2_1 and a nor2_1 each driving 210 to 250 fF at 1.8 to 3.4 ns of slew, loads that placement estimates
# had not shown. The first route repairs slew, capacitance and setup on the global route's parasitics,
# setup with a margin for the difference to extraction, and routes the changed nets again; hold repair
# waits for the ECO stage and its extracted parasitics. The ECO stage's own route repairs nothing here.
if {$source_stage eq "cts"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal
  detailed_placement -max_displacement {1500 1500}
  # The whole global route runs again: rerouting only the changed nets (global_route -end_incremental) on
  # this congestion ran single-threaded for over 13 minutes without ending, where the full route takes two.
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/${target_stage}_congestion_repaired.rpt -verbose
  estimate_parasitics -global_routing
  report_timing_figures ${target_stage}_global_route_repaired
}

# FILL
# Plain fill only: decap cells break M1.b. Fill goes in before detailed routing, which then routes round it.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
# Rounds are capped so that a route that does not converge ends with its markers counted. The layers come
# from the routing settings. Antenna repair follows in the ECO stage: at this point, on this congestion,
# its reroute of the changed nets (repair_antennas after the global route) ran single-threaded for over
# ten minutes in its first of three rounds without ending. The nets that break the rule are counted here.
detailed_route -output_drc $report_dir/${target_stage}_drc.rpt -droute_end_iter $rounds -save_guide_updates -verbose 1
check_antennas -report_file $report_dir/${target_stage}_antennas.rpt
save_stage $target_stage
