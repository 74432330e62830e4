source flow/setup.tcl
source flow/antenna_rounds.tcl
source flow/loads.tcl
set source_stage $::env(SLEW_SOURCE)
set target_stage $::env(SLEW_TARGET)
if {[llength $corners] != 1} { error "the slew session needs one corner in VIEW_CORNER, not $corners" }
load_stage $source_stage
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
read_spef $build_dir/${source_stage}_$corners.spef
set block [ord::get_db_block]
set report_dir $build_dir/reports

puts [format "SLEW start: setup wns %.3f hold wns %.3f ns" [worst_setup] [worst_hold]]

remove_fillers
source flow/routing.tcl
global_route -start_incremental
set before [instance_names]

# Nets over the slew limits and loads over 90% of their limit, on the fast hold stage's route
# (flow/loads.tcl).
set buffered [buffer_nets [nets_over_limits] slew_buffer]
puts [format "SLEW %d nets buffered, setup wns %.3f hold wns %.3f ns" $buffered [worst_setup] [worst_hold]]
place_and_route_new SLEW $before $target_stage

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage $target_stage
