source flow/setup.tcl
source flow/antenna_rounds.tcl
source flow/loads.tcl
set source_stage $::env(HOLD_SOURCE)
set target_stage $::env(HOLD_TARGET)
if {[llength $corners] != 1} { error "the hold session needs one corner in VIEW_CORNER, not $corners" }
set tag [string toupper "$corners hold"]
set setup_min [expr {[info exists ::env(HOLD_SETUP_MIN)] ? $::env(HOLD_SETUP_MIN) : 3.0}]
load_stage $source_stage
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
read_spef $build_dir/${source_stage}_$corners.spef
set block [ord::get_db_block]
set report_dir $build_dir/reports

puts [format "$tag start: setup wns %.3f hold wns %.3f ns" [worst_setup] [worst_hold]]

remove_fillers
source flow/routing.tcl
global_route -start_incremental
set before [instance_names]

# HOLD AT ONE CORNER
# The mend stage times the slow corner alone, and the clock leaves that it moves change hold most at the
# fast one: on its trial on r53, g_boundary[0]'s capture stage read -0.088 ns here, from the capture stage
# before it in the shift path, whose clock had moved 1.5 ns earlier. Every endpoint under 0.03 ns of hold
# slack here gets a delay cell in front of its pin, one a round, while its setup slack here is over
# HOLD_SETUP_MIN (3 ns unless set). The head stage's route had +0.052 ns at worst at sign-off, so only paths
# that the mend changed are taken. The same script runs at slow after the slew stage, whose buffers before
# SRAM pins take the slow edge that a hold delay cell had given them (flow/loads.tcl).
set hold_delays [hold_delay_cells $tag $setup_min ${corners}_hold]
puts [format "$tag %d delay cells, setup wns %.3f hold wns %.3f ns" $hold_delays [worst_setup] [worst_hold]]
place_and_route_new $tag $before $target_stage

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage $target_stage
