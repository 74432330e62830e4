source flow/setup.tcl
load_stage eco1_route
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco1_route_${corner}.spef }
set block [ord::get_db_block]
set report_dir $build_dir/reports
report_timing_figures eco1_repair_start

# ECO CELLS AND NETS
# Only the ECO's own cells are sized and only its nets buffered, so that every start cell keeps its master
# and place. A base net that gained a load counts as the ECO's, but its driver stays as it is.
set new_cells [dict create]
set eco_nets [dict create]
set stream [open $::env(ECO1_CHANGES) r]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    new { dict set new_cells [lindex $line 1] 1 }
    net { dict set eco_nets [lindex $line 1] 1 }
  }
}
close $stream
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set eco_nets [$net getName] 1 }
  }
}
puts "ECO1 REPAIR [dict size $new_cells] new cells, [dict size $eco_nets] nets"

proc is_new_cell {inst} {
  return [dict exists $::new_cells [$inst getName]]
}

# The next size up of a new cell's own kind, or nothing at the largest.
proc stronger_cell {master_name} {
  if {![regexp {^(sg13g2_\w+_)(\d+)$} $master_name - stem size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [llength [get_lib_cells -quiet $stem$bigger]] > 0} { return $stem$bigger }
  }
  return ""
}

set changed [dict create]
proc resize {inst reason} {
  set stronger [stronger_cell [[$inst getMaster] getName]]
  if {$stronger eq "" || [dict exists $::changed [$inst getName]]} { return 0 }
  puts "ECO1 REPAIR [$inst getName] [[$inst getMaster] getName] to $stronger: $reason"
  replace_cell [get_cells [$inst getName]] $stronger
  dict set ::changed [$inst getName] 1
  return 1
}

# ANTENNAS
set antenna_nets {}
foreach name [dict keys $eco_nets] {
  if {[check_antennas -net $name] > 0} { lappend antenna_nets $name }
}
puts "ECO1 REPAIR [llength $antenna_nets] of the ECO's nets over the antenna ratio"

# SLEW AND CAPACITANCE
# A new driver of a net over a limit is sized up. A start cell's net over a limit with the ECO's load gets a
# buffer at its driver for the ECO's loads.
set violators $report_dir/eco1_repair_violators.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $violators
set stream [open $violators r]
set limit_nets [dict create]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} continue
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {[llength $pin] == 0} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $eco_nets [$net getName]]} { dict set limit_nets [$net getName] $name }
}
close $stream
set buffered 0
dict for {name pin_name} $limit_nets {
  set net [$block findNet $name]
  set driver ""
  set eco_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_new_cell [$iterm getInst]]} {
      lappend eco_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver ne "" && [is_new_cell $driver]} {
    resize $driver "$pin_name over a limit"
  } elseif {[$net getSigType] eq "CLOCK"} {
    error "$pin_name is over a limit on the clock net $name, which the ECO's new registers joined"
  } elseif {[llength $eco_loads] > 0} {
    puts "ECO1 REPAIR $name buffered for [llength $eco_loads] new loads: $pin_name over a limit"
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $eco_loads \
      -buffer_name eco1_limit -net_name eco1_limit_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr buffered
  } else {
    error "$pin_name is over a limit on $name, which has neither a new driver nor a new load"
  }
}
puts "ECO1 REPAIR [dict size $limit_nets] of the ECO's nets over the slew or capacitance limit, $buffered buffered"

# TIMING
# Every path through a new cell's output is timed at both corners. Setup misses size up the new cells on the
# path; a hold miss gets a delay cell in front of the first new cell's input on the path. Path objects die
# with the call that found them (a later read of one crashed with signal 11), so each path is read where it
# is found, into its slack, endpoint, new cells and first new input pin, before the netlist changes.
proc eco_misses {delay corner} {
  set misses [dict create]
  foreach name [dict keys $::new_cells] {
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      foreach path [find_timing_paths -through $output -path_delay $delay -corner $corner -group_path_count 20 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set cells {}
        set first_input ""
        # The first point is the launching register's clock pin.
        foreach point [lrange [get_property $path points] 1 end] {
          set pin [get_property $point pin]
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {![is_new_cell $inst]} continue
          lappend cells [$inst getName]
          if {$first_input eq "" && [get_property $pin direction] eq "input"} { set first_input [get_full_name $pin] }
        }
        dict set misses [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $cells $first_input]
      }
    }
  }
  return $misses
}

set setup_cells {}
set hold_pins {}
foreach corner {slow fast} {
  dict for {endpoint miss} [eco_misses max $corner] {
    lassign $miss slack cells
    puts [format "ECO1 REPAIR setup %s %.3f ns at %s" $corner $slack $endpoint]
    lappend setup_cells {*}$cells
  }
  dict for {endpoint miss} [eco_misses min $corner] {
    lassign $miss slack cells first_input
    puts [format "ECO1 REPAIR hold %s %.3f ns at %s" $corner $slack $endpoint]
    if {$first_input ne ""} { lappend hold_pins $first_input }
  }
}
foreach name [lsort -unique $setup_cells] { resize [$block findInst $name] "setup" }
set delay_cells 0
foreach name [lsort -unique $hold_pins] {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco1_hold -net_name eco1_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr delay_cells
}
puts "ECO1 REPAIR [dict size $changed] new cells sized up, $delay_cells delay cells"
report_timing_figures eco1_repaired

# PLACE AND ROUTE THE CHANGES
# Nothing moves unless something above changed. Then every start cell is locked while the new and resized
# cells are legalised, and only their nets and the nets over the antenna ratio are routed again.
set touched {}
foreach inst [$block getInsts] {
  if {[string match eco1_limit* [$inst getName]] || [string match eco1_hold* [$inst getName]] \
      || [dict exists $changed [$inst getName]]} {
    lappend touched $inst
  }
}
if {[llength $touched] > 0 || [llength $antenna_nets] > 0} {
  remove_fillers
  source flow/routing.tcl
  global_route -start_incremental
  if {[llength $antenna_nets] > 0} { repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 200}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set cleared [dict create]
  foreach name $antenna_nets { dict set cleared $name 1 }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set cleared [$net getName] 1 }
    }
  }
  foreach name [dict keys $cleared] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO1 REPAIR wires of [dict size $cleared] nets cleared"
  global_route -end_incremental -allow_congestion -verbose
  detailed_route -output_drc $report_dir/eco1_repair_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
puts "ECO1 REPAIR [check_antennas] nets over the antenna ratio"
save_stage eco1_repair
