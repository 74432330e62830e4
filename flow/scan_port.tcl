# The first and last register of each core_clk chain, as the scan stage listed them. The procs shared with
# the link port balance come from flow/link_port.tcl.
source flow/link_port.tcl

proc scan_port_registers {list_file} {
  set chains {}
  set domain ""
  set stream [open $list_file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain [0-9]+ (\S+)} $line - domain]} {
      if {$domain eq "core_clk"} { lappend chains {} }
      continue
    }
    if {$domain eq "core_clk"} { lset chains end [list {*}[lindex $chains end] $line] }
  }
  close $stream
  if {[llength $chains] == 0} { error "$list_file: no core_clk chain" }
  set registers {}
  foreach chain $chains {
    if {[llength $chain] == 0} { error "$list_file: an empty core_clk chain" }
    lappend registers [lindex $chain 0] [lindex $chain end]
  }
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
    set mean [clock_mean core_clk]
    set inserted 0
    foreach pin $pins {
      if {$mean - [get_property $pin arrival_max_rise] < $window} continue
      delay_pin $pin scan_port_delay
      incr inserted
    }
    incr delays $inserted
    if {$inserted == 0} break
  }

  if {$estimate} { estimate_parasitics -placement }
  set mean [clock_mean core_clk]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "SCAN PORT %-70s slow arrival %.3f ns, %+.3f from the mean" [get_full_name $pin] $arrival \
      [expr {$arrival - $mean}]]
  }
  puts [format "SCAN PORT BALANCE %d buffers, mean over every core_clk register %.3f ns" $delays $mean]
}
