foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_LIBS POWER_RUNS POWER_SCOPE} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    puts "FAIL power-groups: $name not set"
    exit 1
  }
}
set runs {}
foreach entry $env(POWER_RUNS) {
  lassign [split $entry =] run vcd
  dict set runs $run $vcd
}
foreach path [concat $env(POWER_NETLIST) $env(POWER_SPEF) $env(POWER_SDC) $env(POWER_LIBS) [dict values $runs]] {
  if {![file exists $path]} {
    puts "FAIL power-groups: $path missing"
    exit 1
  }
}
puts "power groups: netlist $env(POWER_NETLIST), SPEF $env(POWER_SPEF), runs [dict keys $runs]"
set top_count [expr {[info exists env(POWER_TOP)] ? $env(POWER_TOP) : 30}]

# DESIGN
foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
link_design phdp_chip
read_spef $env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $env(POWER_SDC)
set scene [sta::cmd_scene]

source [file join [file dirname [info script]] .. clock_network.tcl]

# Instances off every tree: registers on no clock, SRAMs, logic and pads.
set instances {}
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  set kind [kind $ref]
  if {$kind eq "none" || [string match sg13g2_fill* $ref] || [string match sg13g2_decap* $ref]} continue
  set name [get_full_name $inst]
  if {![info exists group($name)]} {
    set group($name) [switch $kind {
      pad { expr {"pad"} }
      sram { expr {"sram $name"} }
      flop { expr {"flops on no clock"} }
      default { expr {"logic"} }
    }]
  }
  lappend instances [list $inst $name $ref]
}

# Loads a buffer ahead of the gates serves, by unit: the unit of each gate and the first three name parts
# of each register or SRAM, without bit indices. A buffer that serves one unit alone is charged to it.
proc served {name} {
  global fanout group served_memo unit
  if {[info exists served_memo($name)]} { return $served_memo($name) }
  if {$group($name) in {trunk pad "link_clk tree" "head_clk tree" "tck tree"}} {
    set units {}
    if {[info exists fanout($name)]} {
      foreach load $fanout($name) { set units [concat $units [served $load]] }
    }
    set units [lsort -unique $units]
  } elseif {[dict exists $unit $name]} {
    set units [list [dict get $unit $name]]
  } else {
    set units [list [regsub -all {\[[0-9]+\]} [join [lrange [split [string map {$ .} $name] .] 0 2] .] ""]]
  }
  set served_memo($name) $units
  return $units
}

# Capacitance driven by each tree part, which sets its switching power.
set capacitance [dict create]
foreach name [array names group] {
  set key $group($name)
  if {![string match "*tree" $key] && ![string match "*behind gates" $key] && $key ne "trunk"} continue
  foreach pin [output_pins [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    foreach field {wire pin} value [list [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] {
      dict set capacitance $key $field [expr {[dict exists $capacitance $key $field] ? [dict get $capacitance $key $field] + $value : $value}]
    }
  }
}
puts "Clock tree capacitance driven (pF): wire, pins"
foreach key [lsort [dict keys $capacitance]] {
  puts [format "  %-24s %8.2f %8.2f" $key [expr {1e12 * [dict get $capacitance $key wire]}] [expr {1e12 * [dict get $capacitance $key pin]}]]
}

# Source of a data buffer: the first driver upstream that is not a buffer.
proc data_source {name} {
  global source_memo group
  if {[info exists source_memo($name)]} { return $source_memo($name) }
  set source_memo($name) "(loop)"
  set label "(undriven)"
  set inputs [lmap pin [get_pins -of_objects [get_cells $name]] {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
  set net [get_nets -quiet -of_objects [lindex $inputs 0]]
  if {$net ne "" && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "output"} continue
      set driver [get_full_name [$pin instance]]
      set kind [kind [get_property [$pin instance] ref_name]]
      if {$kind eq "buffer" && $group($driver) eq "logic"} {
        set label [data_source $driver]
      } elseif {$kind eq "pad"} {
        set label "pad $driver"
      } else {
        set label "$kind [join [lrange [split [string map {$ .} $driver] .] 0 2] .]"
      }
    }
  }
  set source_memo($name) $label
  return $label
}

# Long-wire buffers from the wire repair and the resizer, by instance name.
proc name_kind {name} {
  foreach {pattern label} {wire* "long-wire (wire)" max_length* "long-wire (max_length)" clkbuf_* "tree (clkbuf)"
                           clkload* "tree (clkload)" clock_gate_driver_* "gate driver" head_clock_* "head clock split"
                           inverted_clock_* "inverted clock split" link_port_clock* "link port root"
                           hold* "hold" place* "placement" fanout* "fanout" split* "split"} {
    if {[string match $pattern $name]} { return $label }
  }
  return other
}

proc milliwatts {value} { format %8.3f [expr {1000.0 * $value}] }

proc add {dictionary_name key field value} {
  upvar $dictionary_name dictionary
  dict set dictionary $key $field [expr {[dict exists $dictionary $key $field] ? [dict get $dictionary $key $field] + $value : $value}]
}

# POWER OF EACH RUN
set order {trunk "gates on the trunk" "gates behind gates" "behind gates" "flops core_clk ungated"
  "flops core_clk gated" "link_clk tree" "link_clk gates" "link_clk behind gates" "flops link_clk ungated"
  "flops link_clk gated" "head_clk tree" "head_clk gates" "head_clk behind gates" "flops head_clk ungated"
  "flops head_clk gated" "tck tree" "tck gates" "tck behind gates" "flops tck ungated" "flops tck gated" sram
  logic}
set failed 0
foreach run [dict keys $runs] {
  read_vcd -scope $env(POWER_SCOPE) [dict get $runs $run]
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {unannotated\s+(\d+)} $annotation -> missing] || $missing > 0} {
    puts "FAIL power-groups $run: pins without activity from the VCD"
    set failed 1
  }
  with_output_to_variable design { report_power -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $design -> design_total] ||
      ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $design -> design_pad]} {
    puts "FAIL power-groups $run: no power report"
    exit 1
  }

  set sums [dict create]
  set power_of [dict create]
  set rows {}
  foreach entry $instances {
    lassign $entry inst name ref
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set key $group($name)
    if {[string match "sram *" $key]} { set key sram }
    foreach value [list $internal $switching $leakage $total 1] field {internal switching leakage total count} {
      add sums $key $field $value
    }
    dict set power_of $name $total
    lappend rows [list $name $ref $group($name) $total]
  }
  set sum_total 0.0
  dict for {key fields} $sums { set sum_total [expr {$sum_total + [dict get $fields total]}] }
  if {abs($sum_total - $design_total) > 1e-3 * $design_total} {
    puts "FAIL power-groups $run: the instances sum to [milliwatts $sum_total] mW, the design to [milliwatts $design_total] mW"
    set failed 1
  }
  set core [expr {$design_total - $design_pad}]
  dict set results $run core $core
  dict set results $run sums $sums
  if {[info exists env(POWER_ROWS)] && $env(POWER_ROWS) ne ""} {
    set file [open $env(POWER_ROWS)/$run.rows w]
    foreach row $rows { puts $file [join $row "\t"] }
    close $file
  }

  puts ""
  puts "RUN $run: core [milliwatts $core] mW (cells and SRAMs), pads [milliwatts $design_pad] mW"
  puts [format "  %-26s %6s %9s %9s %9s %9s %6s" group count internal switching leakage total "core%"]
  foreach key [lsort -unique [concat $order [dict keys $sums]]] {
    if {$key eq "pad" || ![dict exists $sums $key]} continue
    dict set ordered $key [expr {[lsearch $order $key] < 0 ? 1000 : [lsearch $order $key]}]
  }
  foreach key [lsort -integer -stride 2 -index 1 $ordered] {
    if {[string is integer $key]} continue
    set fields [dict get $sums $key]
    puts [format "  %-26s %6d %9s %9s %9s %9s %5.1f%%" $key [dict get $fields count] [milliwatts [dict get $fields internal]] \
      [milliwatts [dict get $fields switching]] [milliwatts [dict get $fields leakage]] [milliwatts [dict get $fields total]] \
      [expr {100.0 * [dict get $fields total] / $core}]]
  }
  unset ordered

  # clock tree buffers by cell and by name
  puts ""
  puts "RUN $run: clock tree buffers by cell and by name (mW)"
  set tree_rows [dict create]
  foreach row $rows {
    lassign $row name ref key total
    if {![string match "*tree" $key] && ![string match "*behind gates" $key] && $key ne "trunk"} continue
    foreach label [list "$key: $ref" "$key: [name_kind $name]"] {
      add tree_rows $label count 1
      add tree_rows $label total $total
    }
  }
  foreach label [lsort [dict keys $tree_rows]] {
    puts [format "  %-44s %5d %s" $label [dict get $tree_rows $label count] [milliwatts [dict get $tree_rows $label total]]]
  }

  # buffers ahead of the gates charged to the one unit they serve
  puts ""
  puts "RUN $run: buffers ahead of the gates serving one unit alone (mW)"
  set alone [dict create]
  foreach row $rows {
    lassign $row name ref key total
    if {$key ni {trunk "link_clk tree"}} continue
    set units [served $name]
    set label "$key: [expr {[llength $units] == 1 ? [lindex $units 0] : "(shared)"}]"
    add alone $label count 1
    add alone $label total $total
  }
  foreach label [lsort -command {apply {{a b} {upvar alone alone; expr {[dict get $alone $b total] > [dict get $alone $a total] ? 1 : -1}}}} [dict keys $alone]] {
    puts [format "  %5d %s  %s" [dict get $alone $label count] [milliwatts [dict get $alone $label total]] $label]
  }

  # data buffers by source
  puts ""
  puts "RUN $run: buffers in the logic group by the source they repeat, top 12 (mW)"
  set sources [dict create]
  foreach row $rows {
    lassign $row name ref key total
    if {$key ne "logic" || [kind $ref] ne "buffer"} continue
    set label [data_source $name]
    add sources $label count 1
    add sources $label total $total
    add sources "(all)" count 1
    add sources "(all)" total $total
    foreach {pattern kind} {hold* hold place* placement} {
      if {[string match $pattern $name]} {
        add sources "(all $kind buffers)" count 1
        add sources "(all $kind buffers)" total $total
      }
    }
  }
  set source_rows [lmap label [dict keys $sources] {list $label [dict get $sources $label count] [dict get $sources $label total]}]
  foreach row [lrange [lsort -real -decreasing -index 2 $source_rows] 0 14] {
    lassign $row label count total
    puts [format "  %5d %s  %s" $count [milliwatts $total] $label]
  }

  # highest instances
  puts ""
  puts "RUN $run: top $top_count instances, pads left out (mW)"
  set core_rows [lmap row $rows {expr {[lindex $row 2] eq "pad" ? [continue] : $row}}]
  foreach row [lrange [lsort -real -decreasing -index 3 $core_rows] 0 [expr {$top_count - 1}]] {
    lassign $row name ref key total
    puts [format "  %s %-20s %-24s %s" [milliwatts $total] $ref [string range $key 0 23] $name]
  }

  # gates fed straight from a tree root: share of clock edges passed, the power of all behind, and the
  # gates below them that pass at least one edge in a hundred
  puts ""
  puts "RUN $run: first gates of each tree, edges passed, power behind (buffers, gates, flops, SRAMs) and lower gates open (mW)"
  set behind [dict create]
  foreach row $rows {
    lassign $row name ref key total
    set gate [root_gate $name]
    if {$gate eq ""} continue
    set part [expr {[string match "flops*" $key] ? "flops" : ([string match "sram*" $key] ? "sram" : \
      ([kind $ref] eq "gate" ? "gates" : ([kind $ref] eq "buffer" ? "buffers" : "other")))}]
    add behind $gate $part $total
    add behind $gate total $total
  }
  set gate_rows {}
  foreach gate $gates {
    set clock [lindex [get_property [get_pins $gate/CLK] activity] 0]
    set gated [lindex [get_property [get_pins $gate/GCLK] activity] 0]
    dict set passed $gate [expr {$clock > 0 ? 100.0 * $gated / $clock : 0.0}]
  }
  foreach gate $gates {
    if {$level($gate) != 0} continue
    set lower [expr {[info exists children($gate)] ? $children($gate) : {}}]
    set open [llength [lmap name $lower {expr {[dict get $passed $name] >= 1.0 ? $name : [continue]}}]]
    set power [expr {[dict get $power_of $gate] + ([dict exists $behind $gate total] ? [dict get $behind $gate total] : 0.0)}]
    set parts [lmap part {buffers gates flops sram} {expr {[dict exists $behind $gate $part] ? [dict get $behind $gate $part] : 0.0}}]
    lappend gate_rows [list [dict get $passed $gate] $power $parts "$open/[llength $lower]" $tree_of($gate) \
      [dict get $unit $gate] $gate]
  }
  foreach row [lsort -real -decreasing -index 1 $gate_rows] {
    lassign $row share power parts open tree label gate
    puts [format "  %5.1f%% %s (%s) %6s %-8s %s%s" $share [milliwatts $power] [join [lmap value $parts {string trim [milliwatts $value]}] " "] \
      $open $tree $label [expr {$gate eq "$label.u_clock_gate.u_cell" ? "" : " ($gate)"}]]
  }

  # SRAMs: chip select and clock
  puts ""
  puts "RUN $run: SRAMs, A_MEN high share and edges per us, A_CLK edges per us, power (mW)"
  foreach row [lsort -index 0 $rows] {
    lassign $row name ref key total
    if {![string match "sram *" $key]} continue
    lassign [get_property [get_pins $name/A_MEN] activity] select_density select_duty
    set clock_density [lindex [get_property [get_pins $name/A_CLK] activity] 0]
    puts [format "  A_MEN %5.1f%% %7.2f  A_CLK %7.2f  %s  %s" [expr {100.0 * $select_duty}] \
      [expr {$select_density * 1e-6}] [expr {$clock_density * 1e-6}] [milliwatts $total] $name]
  }
}

# DIFFERENCES BETWEEN RUNS
set names [dict keys $runs]
set base [lindex $names 0]
foreach run [lrange $names 1 end] {
  puts ""
  puts "DIFFERENCE $run - $base by group (mW)"
  set rise [expr {[dict get $results $run core] - [dict get $results $base core]}]
  set keys [lsort -unique [concat [dict keys [dict get $results $run sums]] [dict keys [dict get $results $base sums]]]]
  set diff_rows {}
  foreach key $keys {
    if {$key eq "pad"} continue
    set after [expr {[dict exists $results $run sums $key] ? [dict get $results $run sums $key total] : 0.0}]
    set before [expr {[dict exists $results $base sums $key] ? [dict get $results $base sums $key total] : 0.0}]
    lappend diff_rows [list $key $before $after [expr {$after - $before}]]
  }
  foreach row [lsort -real -decreasing -index 3 $diff_rows] {
    lassign $row key before after delta
    puts [format "  %-26s %s %s %s %5.1f%%" $key [milliwatts $before] [milliwatts $after] [milliwatts $delta] \
      [expr {100.0 * $delta / $rise}]]
  }
  puts [format "  %-26s %s %s %s" core [milliwatts [dict get $results $base core]] \
    [milliwatts [dict get $results $run core]] [milliwatts $rise]]
}
exit $failed
