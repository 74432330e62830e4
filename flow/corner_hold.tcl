source flow/setup.tcl
source flow/antenna_rounds.tcl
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

proc worst_setup {} { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $::corners] max]} }
proc worst_hold {} { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $::corners] min]} }
puts [format "$tag start: setup wns %.3f hold wns %.3f ns" [worst_setup] [worst_hold]]

remove_fillers
source flow/routing.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# HOLD AT ONE CORNER
# The mend stage times the slow corner alone, and the clock leaves that it moves change hold most at the
# fast one: on its trial on r53, g_boundary[0]'s capture stage read -0.088 ns here, from the capture stage
# before it in the shift path, whose clock had moved 1.5 ns earlier. Every endpoint under 0.03 ns of hold
# slack here gets a delay cell in front of its pin, one a round, while its setup slack here is over
# HOLD_SETUP_MIN (3 ns unless set). The head stage's route had +0.052 ns at worst at sign-off, so only paths
# that the mend changed are taken. The same script runs at slow after the slew stage, whose buffers before
# SRAM pins take the slow edge that a hold delay cell had given them. A delay cell before a flop goes to
# the flop; one before a macro's pin goes to the pin, so that it drives no long wire.
set hold_delays 0
for {set round 0} {$round < 8} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.03] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  set inserted 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    if {[get_property $pin slack_max] < $setup_min} {
      puts [format "$tag %s skipped, hold %.3f ns, setup %.3f ns" $name [get_property $pin slack_min] \
        [get_property $pin slack_max]]
      continue
    }
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$db_inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    } else {
      lassign [$db_inst getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name ${corners}_hold -net_name ${corners}_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts [format "$tag %s: delay cell %d" $name [expr {$hold_delays + $inserted + 1}]]
    incr inserted
  }
  incr hold_delays $inserted
  if {$inserted == 0} break
}
puts [format "$tag %d delay cells, setup wns %.3f hold wns %.3f ns" $hold_delays [worst_setup] [worst_hold]]

# PLACEMENT
# Only the new delay cells move.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {500 500}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE
set cleared [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set cleared [$net getName] 1
  }
}
puts "$tag [llength $new_cells] new cells, wires of [dict size $cleared] nets cleared"
global_route -end_incremental -verbose
if {[dict size $cleared] > 0} {
  detailed_route -output_drc $report_dir/${target_stage}_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1
}
antenna_rounds $tag $target_stage

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage $target_stage
