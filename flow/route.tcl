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
# the log. Ten rounds of rerouting left three Metal5 cells one track over on r44's tree, and the twelfth
# round cleared them.
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report_dir/${target_stage}_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_timing_figures ${target_stage}_global_route

# Repair waits for the ECO stage and its extracted parasitics. Slew, capacitance and setup repair here, on
# the global route's parasitics, took slow setup from -4.08 to -1.04 ns at r29's global route, but the
# global route after it had 1,758 overflow against 1,002 before, and the detailed route ended with 2,406
# markers, 1,805 of them in the channel between the mask memory and bank 3 (x 1,400 to 1,600 um,
# y 1,000 to 1,200 um); the same tree without the repair ended with 631 (r29b).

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
