# LOADS, SLEWS AND HOLD ON A ROUTED DATABASE
# Readings and mends on a routed database with its extracted parasitics, in a session of one corner, which
# the fast and slow hold stages (flow/corner_hold.tcl), the slew stage (flow/slew.tcl) and the electrical
# stage (flow/electrical.tcl) share. The slew limits are read at the slow corner only. The procedures read
# flow/setup.tcl's globals and the session's report_dir and target_stage.

# The session's worst setup and hold slack, in ns.
proc worst_setup {} { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $::corners] max]} }
proc worst_hold {} { expr {1e9 * [sta::worst_slack_scene [sta::find_scene $::corners] min]} }

# LONG WIRES OVER THE SLEW LIMIT
# Each net with a pin over its slew limit, the cells' limit taken 10% tighter (2.25 ns), is buffered
# (buffer_nets). The SRAM pins are held 10% under the tightest max_transition of the SRAM views at this
# corner (0.5952 ns at slow, so 0.536 ns), since the route after the reading moves wires beside the new
# ones; their A_BIST_EN pins have the views' default limit, 1.0 ns, and are held to the same 0.536 ns.
proc net_length {driver loads} {
  lassign [$driver getAvgXY] found x y
  set longest 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return [expr {$longest / 1000.0}]
}

# The pins of a violators report, each as its name, limit, value and database pin. The pads' board-facing
# pins, the bond pads and the ports are left out: their board load is sign-off's to judge.
proc violator_pins {violators} {
  set rows {}
  set stream [open $violators r]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line - name limit value]} continue
    if {[string match pad_*/pad $name] || [string match IO_BOND_* $name]} continue
    set escaped [string map {[ \[ ] \]} $name]
    if {[llength [get_ports -quiet $escaped]] > 0} continue
    set pin [get_pins -quiet $escaped]
    if {[llength $pin] != 1} { error "$violators: no pin $name" }
    lappend rows [list $name $limit $value [sta::sta_to_db_pin $pin]]
  }
  close $stream
  return $rows
}

proc slew_violators {limit only_srams} {
  global report_dir target_stage srams
  set_max_transition $limit [current_design]
  set violators $report_dir/${target_stage}_violators_$limit.rpt
  report_check_types -max_slew -violators -digits 3 > $violators
  set nets {}
  foreach row [violator_pins $violators] {
    lassign $row name limit slew db_pin
    if {$only_srams && [[[$db_pin getInst] getMaster] getName] ni $srams} continue
    puts [format "SLEW %s %.3f ns against %.3f" $name $slew $limit]
    lappend nets [[$db_pin getNet] getName]
  }
  return $nets
}

proc sram_slew_limit {} {
  global build_dir srams
  set limit {}
  foreach sram $srams {
    set stream [open $build_dir/kit/${sram}_slow_1p08V_125C.lib r]
    set text [read $stream]
    close $stream
    foreach {- value} [regexp -all -inline {\smax_transition\s*:\s*"?([0-9.]+)} $text] {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  if {$limit eq ""} { error "no max_transition in the SRAM views" }
  return $limit
}

# LOADS NEAR THE CAPACITANCE LIMIT
# After the third ECO pass no stage repairs loads with a margin, so a pin can reach the slew stage at its
# max_capacitance or over it, and a few of a layout's pins lie within a few percent of theirs. Each output
# pin whose load is over 90% of its own max_capacitance gets the same buffer as a slew miss: 270 fF for
# most cells, 57.6 fF for an SRAM's A_DOUT. The limits come from the corner's views (cells, pads and the
# SRAMs' run-time copies) as OpenSTA reads them, the pin's own value or its bus's. The timer takes the
# tighter of a design limit and a pin's own, so the report is made against the lowest of these 90% limits
# and each pin is then judged against its own.
set load_share 0.9

proc capacitance_limits {} {
  global corner_views corners platform build_dir srams
  lassign [dict get $corner_views $corners] cells pads sram_corner
  set files [list $platform/lib/$cells.lib $platform/lib/$pads.lib]
  foreach sram $srams { lappend files $build_dir/kit/${sram}_$sram_corner.lib }
  set limits [dict create]
  foreach file $files {
    set stream [open $file r]
    set cell ""
    set group ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line - cell]} {
        set group ""
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)} $line - name]} {
        set group $name
      } elseif {[regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line - value]} {
        if {$cell eq "" || $group eq ""} { error "$file: max_capacitance outside a pin: $line" }
        if {[dict exists $limits $cell/$group] && [dict get $limits $cell/$group] != $value} {
          error "$file: two max_capacitance values for $cell/$group"
        }
        dict set limits $cell/$group $value
      }
    }
    close $stream
  }
  if {[dict size $limits] == 0} { error "no max_capacitance in [join $files {, }]" }
  return $limits
}

proc capacitance_violators {limits} {
  global report_dir target_stage
  set floor [expr {$::load_share * [tcl::mathfunc::min {*}[dict values $limits]]}]
  set_max_capacitance $floor [current_design]
  set violators $report_dir/${target_stage}_capacitance.rpt
  report_check_types -max_capacitance -violators -digits 4 > $violators
  set rows [violator_pins $violators]
  # Thousands of cell pins carry more than the lowest limit, so a report that lists none was not made
  # against it.
  if {[llength $rows] == 0} { error "$violators lists no cell pin over [format %.4f $floor] pF" }
  set nets {}
  foreach row $rows {
    lassign $row name limit load db_pin
    set key "[[[$db_pin getInst] getMaster] getName]/[regsub {\[.*} [[$db_pin getMTerm] getName] {}]"
    if {![dict exists $limits $key]} { error "$violators: no max_capacitance for $key in the views" }
    set own [dict get $limits $key]
    if {$load <= $::load_share * $own} continue
    puts [format "CAPACITANCE %s %.4f pF against %.4f (%.0f%% of %.4f)" $name $load [expr {$::load_share * $own}] \
      [expr {100 * $::load_share}] $own]
    lappend nets [[$db_pin getNet] getName]
  }
  # No design limit stays behind: the pins' own limits hold for the rest of the stage.
  set_max_capacitance 1000 [current_design]
  return $nets
}

# The nets over either limit, each once. The design's slew limit stays at the cells' 2.25 ns.
proc nets_over_limits {} {
  global corners
  if {$corners ne "slow"} { error "the SRAM slew limit is the slow views'; VIEW_CORNER is $corners" }
  set sram_limit [expr {0.9 * [sram_slew_limit]}]
  puts [format "SLEW cells held to 2.25 ns, SRAM pins to %.4f ns" $sram_limit]
  set nets [dict create]
  foreach name [concat [slew_violators 2.25 0] [slew_violators $sram_limit 1]] { dict set nets $name 1 }
  set_max_transition 2.25 [current_design]
  set capacitance_nets [capacitance_violators [capacitance_limits]]
  puts [format "SLEW %d nets over %.0f%% of their capacitance limit" [llength $capacitance_nets] [expr {100 * $::load_share}]]
  foreach name $capacitance_nets { dict set nets $name 1 }
  return [dict keys $nets]
}

# Each net gets an sg13g2_buf_8 that drives all its loads and its antenna diodes: halfway along the wire
# where a buf_8 or buf_16 already drives it, else at the driver. Returns the count buffered.
proc buffer_nets {names buffer_name} {
  set block [ord::get_db_block]
  set buffered 0
  foreach name $names {
    set net [$block findNet $name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} { error "net $name has no driver or no load" }
    # The tree's own repair owns clock nets.
    if {[lsearch -exact [lmap load $loads {[$load getMTerm] getName}] CLK] >= 0} {
      puts "SLEW $name: a clock net, left to the tree"
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
      set load_x 0
      set load_y 0
      foreach load $loads {
        lassign [$load getAvgXY] found lx ly
        incr load_x $lx
        incr load_y $ly
      }
      set x [expr {($x + $load_x / [llength $loads]) / 2}]
      set y [expr {($y + $load_y / [llength $loads]) / 2}]
    }
    set sta_loads [concat [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
      [net_diodes [get_nets $name]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $sta_loads -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts [format "SLEW %s: %d loads, %.0f um, buffered" $name [llength $loads] [net_length $driver $loads]]
    incr buffered
  }
  return $buffered
}

# HOLD
# Endpoints under 0.03 ns of hold slack whose setup slack is at least setup_min, each once. Those with less
# setup slack are printed and left.
proc hold_endpoints {tag setup_min} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.03] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  set mendable {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    if {[get_property $pin slack_max] < $setup_min} {
      puts [format "$tag %s skipped, hold %.3f ns, setup %.3f ns" $name [get_property $pin slack_min] \
        [get_property $pin slack_max]]
      continue
    }
    lappend mendable $pin
  }
  return $mendable
}

# A delay cell in front of each such endpoint, for up to eight readings. A delay cell before a flop goes to
# the flop; one before a macro's pin goes to the pin, so that it drives no long wire. Returns the count.
proc hold_delay_cells {tag setup_min cell_name} {
  set hold_delays 0
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    foreach pin [hold_endpoints $tag $setup_min] {
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$db_inst getMaster] isBlock]} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      } else {
        lassign [$db_inst getLocation] x y
      }
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name $cell_name -net_name ${cell_name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      puts [format "$tag %s: delay cell %d" [get_full_name $pin] [expr {$hold_delays + $inserted + 1}]]
      incr inserted
    }
    incr hold_delays $inserted
    if {$inserted == 0} break
  }
  return $hold_delays
}

# PLACEMENT AND ROUTE
# The instances' names, taken before a mend, so that the cells it adds can be told apart after it.
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Only the new cells move in legalisation; their nets are routed again, and the antenna rounds follow.
# Returns the count of new cells.
proc place_and_route_new {tag before target_stage} {
  global report_dir
  set block [ord::get_db_block]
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
  return [llength $new_cells]
}
