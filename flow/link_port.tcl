# The credit register hangs behind the credit gate, whose clock pin is a leaf here, so it follows that leaf.
proc port_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical {u_core.u_link_rx.capture_*/CLK u_core.u_link_rx.credit_clock_enable*/CLK \
                 u_core.u_link_rx.u_credit_gate.u_cell/CLK}] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean slow-corner arrival over every register clocked by clock_name alone.
proc clock_mean {clock_name} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock_name} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}

# A buffer in front of one input pin, placed at that pin's cell.
proc delay_pin {pin name} {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name $name \
    -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Sign-off holds the port registers within 0.5 ns of the mean over every link_clk register, which the FIFO
# array sets. While the latest leaf lies more than window ns before that mean, the port tree's root gets a
# buffer after it, one a round. Then each leaf whose mean slow-corner arrival lies window ns or more before
# the latest leaf's gets a buffer in front of its driver, one a round. The tree stage estimates placement
# parasitics again each round, and the ECO stage times its extraction.
proc balance_link_port {window rounds estimate} {
  set root_delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} { estimate_parasitics -placement }
    set latest [tcl::mathfunc::max {*}[lmap {net arrivals} [port_leaves] {mean $arrivals}]]
    if {$latest >= [clock_mean link_clk] - $window} break
    set root_net [get_nets -of_objects [get_pins link_port_clock/X]]
    set loads [get_pins -of_objects $root_net -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $root_net -load_pins $loads -buffer_name link_port_root_delay \
      -net_name link_port_root_delay_net
    incr root_delays
  }

  set delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} { estimate_parasitics -placement }
    set leaves [port_leaves]
    set latest [tcl::mathfunc::max {*}[lmap {net arrivals} $leaves {mean $arrivals}]]
    set inserted 0
    dict for {net arrivals} $leaves {
      if {$latest - [mean $arrivals] < $window} continue
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set input [get_pins -of_objects $driver -filter "direction == input"]
      if {[llength $input] > 1} { set input [get_pins [get_full_name $driver]/CLK] }
      delay_pin $input link_port_delay
      incr inserted
    }
    incr delays $inserted
    if {$inserted == 0} break
  }

  if {$estimate} { estimate_parasitics -placement }
  dict for {net arrivals} [port_leaves] {
    puts [format "LINK PORT LEAF %-50s %2d registers, mean slow arrival %.3f ns" $net [llength $arrivals] [mean $arrivals]]
  }
  foreach pin [get_pins -hierarchical {u_core.u_link_rx.credit$*/CLK}] {
    puts [format "LINK PORT CREDIT slow arrival %.3f ns" [get_property $pin arrival_max_rise]]
  }
  puts [format "LINK PORT BALANCE %d root and %d leaf buffers, mean over every link_clk register %.3f ns" \
    $root_delays $delays [clock_mean link_clk]]
}
