source flow/setup.tcl
set source_stage $::env(HEAD_SOURCE)
set target_stage $::env(HEAD_TARGET)
load_stage $source_stage
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set block [ord::get_db_block]

if {[llength $corners] != 1} { error "the head output session needs one corner in VIEW_CORNER, not $corners" }
read_spef $build_dir/${source_stage}_$corners.spef

# HEAD OUTPUT HOLD AT ONE CORNER
# The ECO passes mend the head outputs' hold with both corners loaded, where head_clk's latency mixes the
# corners and the hold of these outputs reads about 3 ns short even at the slow corner (five sg13g2_dlygate4sd3_1
# in front of head_fire[2], whose hold slack at the slow corner alone was then 3.44 ns). Those cells lie on the
# encoder edge to strobe path, whose physical delay has one core period. This stage takes every output's
# delay cells out, in its first session, and then gives each output the smallest delay cells, one at a time,
# until its hold slack at this session's corner alone, as sign-off times it, is over 0.2 ns. The fast session
# runs first, so the slow one only adds.
set margin 0.2
set strip [expr {[info exists ::env(HEAD_STRIP)] && $::env(HEAD_STRIP) eq "1"}]

proc hold_slack {port} {
  set ends [find_timing_paths -path_delay min -to $port]
  if {[llength $ends] == 0} { error "no hold path to [get_full_name $port]" }
  return [get_property [lindex $ends 0] slack]
}

proc net_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  return [get_cells -of_objects $driver]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# Delay chains, and the wires of their nets, go before the incremental route starts, which stops on a chain
# taken out under it (GRT-0703, a wire that no longer reaches its pin).
set chains [dict create]
set touched_nets [dict create]
foreach port [get_ports {head_data[*] head_fire[*]}] {
  set pad_pin [get_pins [string map {[ _ ] ""} pad_[get_full_name $port]]/c2p]
  set chain {}
  if {$strip} {
    set net [get_nets -of_objects $pad_pin]
    set cell [net_driver $net]
    while {$cell ne "" && [string match head_hold* [get_full_name $cell]]} {
      lappend chain [get_full_name $cell]
      dict set touched_nets [[sta::sta_to_db_net $net] getName] 1
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
      dict set touched_nets [[sta::sta_to_db_net $net] getName] 1
      set cell [net_driver $net]
    }
  }
  dict set chains [get_full_name $port] $chain
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set removed 0
dict for {port_name chain} $chains {
  if {[llength $chain] == 0} continue
  remove_buffers {*}$chain
  foreach name $chain {
    if {[llength [get_cells -quiet $name]] > 0} { error "delay cell $name in front of $port_name stayed" }
  }
  incr removed [llength $chain]
}

source flow/routing.tcl
global_route -start_incremental

set added 0
foreach port [get_ports {head_data[*] head_fire[*]}] {
  set pad_pin [get_pins [string map {[ _ ] ""} pad_[get_full_name $port]]/c2p]

  set chain [dict get $chains [get_full_name $port]]

  # Delay cells back, one at a time
  set count 0
  for {set round 0} {$round < 12 && [hold_slack $port] < $margin} {incr round} {
    set net [get_nets -of_objects $pad_pin]
    set driver [sta::sta_to_db_inst [net_driver $net]]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins [concat $pad_pin [net_diodes $net]] \
      -buffer_name head_hold -net_name head_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr count
  }
  incr added $count
  set slack [hold_slack $port]
  if {$slack < $margin} { error [format "%s: hold slack %.3f ns after %d delay cells" [get_full_name $port] $slack $count] }
  puts [format "HEAD HOLD %s %-14s %d delay cells out, %d in, hold slack %.3f ns" $corners [get_full_name $port] \
    [llength $chain] $count $slack]
}
puts "HEAD HOLD $corners: $removed delay cells out, $added in"

# PLACEMENT
# Only the new delay cells move.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {500 500}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
  }
}
set cleared 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr cleared
}
puts "HEAD HOLD $corners: [llength $new_cells] new cells, wires of $cleared nets cleared"
global_route -end_incremental -verbose
if {$cleared > 0} {
  detailed_route -output_drc $build_dir/reports/${target_stage}_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1
}
puts "HEAD HOLD $corners: [check_antennas] nets over the antenna ratio after the route"

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage $target_stage
