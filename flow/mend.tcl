source flow/setup.tcl
# The last misses of the routed database are mended here in a session of the slow corner alone, on the
# head output stage's extraction (head_extracted), as sign-off times them.
set source_stage $::env(MEND_SOURCE)
set target_stage $::env(MEND_TARGET)
if {[llength $corners] != 1} { error "the mend session needs one corner in VIEW_CORNER, not $corners" }
load_stage $source_stage
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
read_spef $build_dir/${source_stage}_extracted_$corners.spef
set block [ord::get_db_block]
set report_dir $build_dir/reports
source flow/link_port.tcl

proc worst_setup {} { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $::corners] max]} }
proc worst_hold {} { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $::corners] min]} }
puts [format "MEND start: setup wns %.3f hold wns %.3f ns" [worst_setup] [worst_hold]]

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] ax ay
  lassign [$inst_b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

# The database's names carry escaped brackets, which the timer takes as a pattern for its own names.
proc timer_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "no single timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

proc clock_arrival {inst} { get_property [timer_pin [$inst findITerm CLK]] arrival_max_rise }

# Nets whose pins change are collected as they go, and their wires are cleared for the route at the end.
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] 1 }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A buffer or tie cell left with no load goes, and so does the buffer or tie cell before it once that one
# has no load either. Wires go first, since the incremental route stops on a wire whose pin has gone.
proc remove_unloaded {inst} {
  set removed 0
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && $master ni {sg13g2_tiehi sg13g2_tielo}} break
    set output NULL
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} break
    foreach net [list $output $input] {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      dict unset ::touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
    incr removed
    set inst NULL
    if {$input ne "NULL"} {
      touch $input
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
    }
  }
  return $removed
}

remove_fillers
source flow/routing.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# TIED PINS OVER THE SLEW LIMIT
# Constant inputs that one tie cell feeds across the core through a buffer break the slew limit with the
# wire alone: on r53 an sg13g2_buf_8 from a tie cell drove eight of the mask memory's BIST mask pins over
# 0.64 pF, 1.65 ns of slew against the macro's 0.595 ns. Each such group of loads gets a tie cell of its
# own beside it, and the buffer and tie cell that no longer drive anything go.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} { return [list $inst $master] }
    if {[string match sg13g2_buf_* $master]} { return [tie_driver [[$inst findITerm A] getNet]] }
  }
  return {}
}

set tied_nets [dict create]
set violators $report_dir/${target_stage}_slew.rpt
report_check_types -max_slew -violators -digits 3 > $violators
set stream [open $violators r]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} continue
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {[llength $pin] != 1} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [tie_driver $net]] > 0} { dict set tied_nets [$net getName] 1 }
}
close $stream
set tie_count 0
foreach name [dict keys $tied_nets] {
  set net [$block findNet $name]
  lassign [tie_driver $net] tie master
  set loads {}
  set xs 0
  set ys 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set new_net [odb::dbNet_create $block tie_local_net_$tie_count]
  set new_tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_local_$tie_count]
  [$new_tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $new_net
  $new_tie setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
  $new_tie setPlacementStatus PLACED
  foreach iterm $loads { move_pin $iterm $new_net }
  set driver NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver ne "NULL"} { remove_unloaded $driver }
  puts "MEND tie: [llength $loads] loads of $name now on [$new_tie getName]"
  incr tie_count
}
puts "MEND tie: $tie_count tie cells"

# SCAN PORT REGISTERS
# Sign-off holds each chain's first and last register within 1.5 ns of the mean arrival over every core_clk
# register in scan_shift. The scan stage stitches by location, so a chain can begin or end on a register
# behind two clock gates: on r53 the tail of chain 3 (a bank crossbar address register, 2.60 ns after the
# mean at the slow corner) and the head of chain 4 (2.14 ns after it). Each head or tail 1.2 ns or more from
# the mean trades places with a register of any core_clk chain within 0.5 ns of the mean: for a head, the one
# nearest to the old head, which it then drives, and for a tail, the one nearest to the scan output buffer.
# The long link stays on the scan buffer or the old register that drove it before. Synchroniser stages are
# left out. Only scan data pins move, so mission mode is unchanged; the chain list is written again below.
proc read_chains {file_name} {
  set chains {}
  set stream [open $file_name r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain } $line]} {
      lappend chains [list $line {}]
    } else {
      lset chains end 1 [list {*}[lindex $chains end 1] $line]
    }
  }
  close $stream
  return $chains
}

proc scan_pin {inst} {
  set iterm [$inst findITerm SCD]
  if {$iterm eq "NULL"} { error "[$inst getName] has no scan data pin" }
  return $iterm
}

# The header stays text, since list commands would brace the port names' brackets.
proc chain_header {header length} { regsub {[0-9]+$} $header $length }

set chain_file $build_dir/scan_chains.txt
set chains [read_chains $chain_file]
set core_mean [clock_mean core_clk]
set arrivals [dict create]
foreach chain $chains {
  lassign $chain header names
  if {[lindex $header 2] ne "core_clk"} continue
  foreach name $names { dict set arrivals $name [clock_arrival [db_inst $name]] }
}

set relinked_pins {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {[lindex $chains $chain 0 2] ne "core_clk"} continue
  foreach end {head tail} {
    set names [lindex $chains $chain 1]
    set index [expr {$end eq "head" ? 0 : [llength $names] - 1}]
    set register [db_inst [lindex $names $index]]
    set offset [expr {[dict get $arrivals [lindex $names $index]] - $core_mean}]
    if {abs($offset) < 1.2} continue
    set port_buffer [db_inst [expr {$end eq "head" ? "u_core.u_scan_in_$chain.u_cell" : "u_core.u_scan_out_$chain.u_cell"}]]

    set best {}
    set best_cost 0
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set other_names [lindex $chains $other 1]
      for {set i 2} {$i < [llength $other_names] - 2} {incr i} {
        set name [lindex $other_names $i]
        if {![dict exists $arrivals $name] || abs([dict get $arrivals $name] - $core_mean) > 0.5} continue
        if {[regexp {_sync|stages|stage_first|stage_second} $name]} continue
        set inst [db_inst $name]
        set cost [distance $inst [expr {$end eq "head" ? $register : $port_buffer}]]
        if {[llength $best] == 0 || $cost < $best_cost} {
          set best [list $other $i]
          set best_cost $cost
        }
      }
    }
    if {[llength $best] == 0} { error "chain $chain: no register near the mean to take the $end's place" }
    lassign $best other position
    set other_names [lindex $chains $other 1]
    set swap_name [lindex $other_names $position]
    set swap [db_inst $swap_name]
    set next [db_inst [lindex $other_names [expr {$position + 1}]]]

    set swap_net [[scan_pin $swap] getNet]
    set next_net [[scan_pin $next] getNet]
    move_pin [scan_pin $next] $swap_net
    set other_names [lreplace $other_names $position $position]
    lset chains $other 1 $other_names
    lset chains $other 0 [chain_header [lindex $chains $other 0] [llength $other_names]]
    set names [lindex $chains $chain 1]
    if {$end eq "head"} {
      move_pin [scan_pin $swap] [[scan_pin $register] getNet]
      move_pin [scan_pin $register] $next_net
      set names [linsert $names 0 $swap_name]
      lappend relinked_pins [scan_pin $register]
    } else {
      set out_pin [$port_buffer findITerm A]
      move_pin [scan_pin $swap] [$out_pin getNet]
      move_pin $out_pin $next_net
      lappend names $swap_name
    }
    lset chains $chain 1 $names
    lset chains $chain 0 [chain_header [lindex $chains $chain 0] [llength $names]]
    lappend relinked_pins [scan_pin $next] [scan_pin $swap]
    puts [format "MEND scan: chain %d %s %s at %+.3f ns from the mean, %s of chain %d at %+.3f ns takes its place (%.0f um)" \
      $chain $end [$register getName] $offset $swap_name $other [expr {[dict get $arrivals $swap_name] - $core_mean}] $best_cost]
  }
}

set stream [open $build_dir/${target_stage}_chains.txt w]
foreach chain $chains {
  lassign $chain header names
  if {![regexp {^chain [0-9]+ \S+ \S+ \S+ ([0-9]+)$} $header - length] || $length != [llength $names]} {
    error "chain list: '$header' with [llength $names] registers"
  }
  puts $stream $header
  foreach name $names { puts $stream $name }
}
close $stream

# BOUNDARY CLOCK LEAVES
# Sign-off holds the boundary register's port registers within 3 ns of the mean tck arrival. The tree builder
# can hang a boundary register on a leaf in the core: on r53 the capture stage of g_boundary[52] sat 1,280 um
# from its leaf buffer behind five wire buffers, 3.49 ns after the mean. A register 2.8 ns or more after the
# mean moves to the clock net of the nearest boundary register within 200 um that has the same clock gate
# and a clock 1 ns or more earlier, and whose leaf has a load to spare under the fanout limit of eight. The
# buffers that then drive nothing go.
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [clock_root [[$inst findITerm A] getNet]] }
    return [$inst getName]
  }
  return ""
}

set boundary {}
foreach inst [$block getInsts] {
  if {[string match g_boundary* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend boundary $inst }
}
# Falling-edge registers (the update stages) count with their latency, as sign-off counts them.
proc tck_latency {inst} { expr {fmod([clock_arrival $inst], 50.0)} }
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_full_name $clocks] eq "tck"} {
    lappend latencies [expr {fmod([get_property $pin arrival_max_rise], 50.0)}]
  }
}
set tck_mean [mean $latencies]
set moved_leaves 0
foreach inst $boundary {
  set offset [expr {[tck_latency $inst] - $tck_mean}]
  if {$offset < 2.8} continue
  set clock_pin [$inst findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  set target NULL
  foreach other $boundary {
    if {$other eq $inst || [distance $other $inst] > 200} continue
    if {[tck_latency $other] > [tck_latency $inst] - 1.0} continue
    set other_net [[$other findITerm CLK] getNet]
    if {[llength [$other_net getITerms]] > 8 || [clock_root $other_net] ne $root} continue
    if {$target eq "NULL" || [distance $other $inst] < [distance $target $inst]} { set target $other }
  }
  if {$target eq "NULL"} {
    puts [format "MEND boundary: %s at %+.3f ns from the mean has no leaf near it" [$inst getName] $offset]
    continue
  }
  set old_driver NULL
  foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set old_driver [$iterm getInst] } }
  move_pin $clock_pin [[$target findITerm CLK] getNet]
  set removed [remove_unloaded $old_driver]
  puts [format "MEND boundary: %s at %+.3f ns from the mean moves to the leaf of %s, %d buffers out" \
    [$inst getName] $offset [$target getName] $removed]
  incr moved_leaves
}
puts "MEND boundary: $moved_leaves registers moved"

# SETUP
# Sign-off read r53's route at -0.122 ns at the slow corner on two dot ring endpoints, where the closing
# pass, with both corners loaded, read +0.005 ns. Repair here reads one corner with a margin.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
puts [format "MEND setup: setup wns %.3f hold wns %.3f ns" [worst_setup] [worst_hold]]

# SCAN HOLD
# A moved link can join registers whose clocks differ by a few nanoseconds. Each scan data pin that moved gets
# delay cells at its register until its hold slack here is 0.3 ns or more.
set scan_delays 0
foreach iterm $relinked_pins {
  set pin [timer_pin $iterm]
  for {set round 0} {$round < 8 && [get_property $pin slack_min] < 0.3} {incr round} {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name scan_hold -net_name scan_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr scan_delays
  }
  puts [format "MEND scan hold: %s hold slack %.3f ns" [get_full_name $pin] [get_property $pin slack_min]]
}
puts [format "MEND scan hold: %d delay cells, setup wns %.3f hold wns %.3f ns" $scan_delays [worst_setup] [worst_hold]]

# HOLD
# The moved links and leaves can leave other paths short: the boundary register's shift path from a
# capture stage whose clock now comes earlier, for one. Every endpoint under 0.05 ns of hold slack here
# gets delay cells in front of its pin while its setup slack leaves room; the source route's worst hold
# slack at this corner was 0.097 ns on r53, so no endpoint that the mend did not touch is taken.
set hold_delays 0
for {set round 0} {$round < 8} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  set inserted 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    if {[get_property $pin slack_max] < 1.2} {
      puts [format "MEND hold: %s skipped, hold %.3f ns, setup %.3f ns" $name [get_property $pin slack_min] \
        [get_property $pin slack_max]]
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name mend_hold -net_name mend_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr inserted
  }
  incr hold_delays $inserted
  if {$inserted == 0} break
}
puts [format "MEND hold: %d delay cells, setup wns %.3f hold wns %.3f ns" $hold_delays [worst_setup] [worst_hold]]

# PLACEMENT
# Only new and resized cells move.
set unchanged {}
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement -max_displacement {500 500}
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE
foreach inst $changed {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set cleared 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr cleared
}
puts "MEND: [llength $changed] new or changed cells, wires of $cleared nets cleared"
global_route -end_incremental -verbose
detailed_route -output_drc $report_dir/${target_stage}_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1

# Every net with a driver and a load must have come out of the router with a wire.
set unrouted {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { error "MEND: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]" }

# ANTENNAS
# New and longer scan links can break the antenna ratio. Diodes go on the nets over it, which are routed again.
for {set round 1} {$round <= 3} {incr round} {
  set report $report_dir/${target_stage}_antenna_$round.rpt
  set count [check_antennas -report_file $report]
  puts "MEND antenna round $round: $count nets over the antenna ratio"
  if {$count == 0} break
  set names {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line - name]} { lappend names $name }
  }
  close $stream
  if {[llength $names] == 0} { error "$report lists no net" }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  detailed_placement -max_displacement {500 500}
  foreach inst $placed { $inst setPlacementStatus PLACED }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $report_dir/${target_stage}_antenna_${round}_drc.rpt -droute_end_iter 20 \
    -save_guide_updates -verbose 1
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage $target_stage
