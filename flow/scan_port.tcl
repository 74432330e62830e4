# The first and last register of each core_clk chain, as the scan stage listed them.
proc scan_port_registers {list_file} {
  set registers {}
  set names {}
  set domain ""
  set stream [open $list_file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain [0-9]+ (\S+)} $line - next_domain]} {
      if {$domain eq "core_clk"} { lappend registers [lindex $names 0] [lindex $names end] }
      set domain $next_domain
      set names {}
      continue
    }
    lappend names $line
  }
  close $stream
  if {$domain eq "core_clk"} { lappend registers [lindex $names 0] [lindex $names end] }
  if {[llength $registers] != 16} { error "$list_file: [llength $registers] core_clk chain ends, expected 16" }
  return $registers
}

proc scan_port_pins {registers} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch -exact $registers [[[sta::sta_to_db_pin $pin] getInst] getName]] >= 0} { lappend pins $pin }
  }
  if {[llength $pins] != [llength $registers]} { error "scan port registers: [llength $pins] clock pins found" }
  return $pins
}

proc core_clock_mean {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "core_clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Sign-off holds the scan port registers within 1.5 ns of the mean over every core_clk register in
# scan_shift, where the unit gates pass the clock as in mission mode. Each chain end whose slow-corner
# arrival lies window ns or more before that mean gets a buffer in front of its clock pin, one a round,
# so that it moves later without moving its leaf. A chain end later than the mean by window is only
# reported: the tree gives no earlier tap at the register.
proc balance_scan_ports {list_file window rounds estimate} {
  set pins [scan_port_pins [scan_port_registers $list_file]]
  set delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} { estimate_parasitics -placement }
    set mean [core_clock_mean]
    set inserted 0
    foreach pin $pins {
      if {$mean - [get_property $pin arrival_max_rise] < $window} continue
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name scan_port_delay -net_name scan_port_delay_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr inserted
    }
    incr delays $inserted
    if {$inserted == 0} break
  }

  if {$estimate} { estimate_parasitics -placement }
  set mean [core_clock_mean]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "SCAN PORT %-70s slow arrival %.3f ns, %+.3f from the mean" [get_full_name $pin] $arrival \
      [expr {$arrival - $mean}]]
  }
  puts [format "SCAN PORT BALANCE %d buffers, mean over every core_clk register %.3f ns" $delays $mean]
}
