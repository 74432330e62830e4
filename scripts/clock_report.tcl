foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_MODE VIEW_CORNER} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    puts "FAIL clock-report: $name not set"
    exit 1
  }
}
set sdc constraints/phdp_$env(CLOCK_REPORT_MODE).sdc
set spef [expr {[info exists env(CLOCK_REPORT_SPEF)] ? $env(CLOCK_REPORT_SPEF) : ""}]
foreach path [concat $env(CLOCK_REPORT_ODB) $sdc [string map {CORNER slow} $spef] [string map {CORNER fast} $spef]] {
  if {![file exists $path]} {
    puts "FAIL clock-report: $path missing"
    exit 1
  }
}

# DESIGN
source flow/setup.tcl
read_db $env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
} else {
  foreach corner $corners { read_spef -corner $corner [string map [list CORNER $corner] $spef] }
  set parasitics "extracted parasitics"
}
puts "clock report: $env(CLOCK_REPORT_ODB), mode $env(CLOCK_REPORT_MODE), corner $corners, $parasitics"
source scripts/clock_network.tcl
set scene [sta::find_scene [lindex $corners 0]]

proc add {dictionary_name key field value} {
  upvar $dictionary_name dictionary
  dict set dictionary $key $field [expr {[dict exists $dictionary $key $field] ? [dict get $dictionary $key $field] + $value : $value}]
}

# CELLS
# Placed cells as sign-off counts them: standard cells with antenna diodes, without fill, decap, SRAMs and the
# pad ring.
set placed 0
set hold_cells 0
set hold_by_master [dict create]
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {[regexp {^sg13g2_(fill|decap)|^bondpad|^sg13g2_IOPad|^sg13g2_Corner|^sg13g2_Filler|^RM_IHPSG13} $ref]} continue
  incr placed
  if {[string match hold* [get_full_name $inst]]} {
    incr hold_cells
    dict incr hold_by_master $ref
  }
}
puts [format "PLACED CELLS %d" $placed]
puts [format "HOLD CELLS %d (%s)" $hold_cells [join [lmap {master count} $hold_by_master {expr {"$count $master"}}] ", "]]

# HOLD CELLS BY PATH
# Each hold chain is followed forward to the first load that is not a buffer and back to the first driver
# that is not one, and counted under the two units and the load's pin.
proc unit_label {name} {
  regsub -all {\[[0-9]+\]|\$.*} [join [lrange [split $name .] 0 2] .] "" label
  return $label
}

proc chain_end {pin direction} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { return "(open)" }
    set next ""
    unset -nocomplain found
    foreach other [get_pins -quiet -of_objects $net] {
      set wanted [expr {$direction eq "forward" ? "input" : "output"}]
      if {[get_property $other direction] ne $wanted} continue
      set inst [$other instance]
      if {[kind [get_property $inst ref_name]] eq "buffer" && [string match hold* [get_full_name $inst]]} {
        set next [lindex [expr {$direction eq "forward" ? [output_pins $inst] : [lmap p [get_pins -of_objects $inst] {expr {[get_property $p direction] eq "input" ? $p : [continue]}}]}] 0]
        break
      }
      set found $other
      if {$direction eq "backward"} { return "[unit_label [get_full_name $inst]]" }
    }
    if {$next eq ""} {
      if {![info exists found]} { return "(port)" }
      return "[unit_label [get_full_name [$found instance]]]/[regsub {\[[0-9]+\]} [get_property $found lib_pin_name] {}]"
    }
    set pin $next
  }
  return "(loop)"
}

set hold_paths [dict create]
foreach inst [get_cells hold*] {
  if {[kind [get_property $inst ref_name]] ne "buffer"} continue
  set inputs [lmap p [get_pins -of_objects $inst] {expr {[get_property $p direction] eq "input" ? $p : [continue]}}]
  set key "[chain_end [lindex $inputs 0] backward] -> [chain_end [lindex [output_pins $inst] 0] forward]"
  dict incr hold_paths $key
}
puts "HOLD CELLS BY PATH (source unit -> load unit/pin)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $hold_paths] {
  puts [format "  %6d  %s" $count $key]
}

# CLOCK CELLS BY ROLE
# Every cell that a clock reaches on its way to the clock pins, named by the step that made it.
proc clock_role {name kind} {
  if {$kind eq "gate"} { return "clock gate" }
  if {$kind eq "pad"} { return "pad" }
  foreach {pattern role} {clkbuf_* "tree buffer" clkload* "dummy load" clock_gate_driver_* "gate driver"
                          sram_clock_* "SRAM clock buffer" unit_gate_delay* "unit delay" wire* "long-wire buffer"
                          max_length* "long-wire buffer" clock_split_* "split buffer" link_port_* "port tree"
                          scan_port_delay* "port tree" head_clock_* "port tree" inverted_clock_* "port tree"
                          u_core.* "RTL cell" u_tap.* "RTL cell" g_boundary* "RTL cell" _*_ "synthesis cell"} {
    if {[string match $pattern $name]} { return $role }
  }
  return "other"
}

set roles [dict create]
set others {}
foreach name [array names group] {
  set inst [get_cells $name]
  set ref [get_property $inst ref_name]
  set kind [kind $ref]
  if {$kind ni {buffer gate pad}} continue
  set role [clock_role $name $kind]
  add roles $role count 1
  add roles "$role: $ref" count 1
  if {$role eq "other"} { lappend others $name }
}
puts "CLOCK CELLS BY ROLE"
foreach key [lsort [dict keys $roles]] {
  puts [format "  %-44s %6d" $key [dict get $roles $key count]]
}
foreach name [lrange [lsort $others] 0 19] { puts "  other: $name" }

# CAPACITANCE
# Wire and pin capacitance that each part of the clock networks drives, and behind each first gate.
set capacitance [dict create]
set behind_gate [dict create]
foreach name [array names group] {
  set key $group($name)
  if {![string match "*tree" $key] && ![string match "*behind gates" $key] && ![string match "*gates*" $key] && $key ne "trunk"} continue
  foreach pin [output_pins [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set wire [$net wire_capacitance $scene max]
    set pins [$net pin_capacitance $scene max]
    add capacitance $key wire $wire
    add capacitance $key pin $pins
    set gate [expr {[kind [get_property [get_cells $name] ref_name]] eq "gate" && $level($name) == 0 ? $name : [root_gate $name]}]
    if {$gate ne ""} {
      add behind_gate $gate wire $wire
      add behind_gate $gate pin $pins
      if {[kind [get_property [get_cells $name] ref_name]] eq "buffer"} { add behind_gate $gate buffers 1 }
    }
  }
}
puts "CLOCK CAPACITANCE (pF): wire, pins"
foreach key [lsort [dict keys $capacitance]] {
  puts [format "  %-28s %8.2f %8.2f" $key [expr {1e12 * [dict get $capacitance $key wire]}] [expr {1e12 * [dict get $capacitance $key pin]}]]
}

# FIRST GATES
# Registers behind each gate on a tree's trunk, their spread (half the perimeter of their bounding box),
# buffers and capacitance behind the gate.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_rows {}
set totals [dict create]
foreach gate [lsort [array names level]] {
  if {$level($gate) != 0 || [kind [get_property [get_cells $gate] ref_name]] ne "gate"} continue
  set registers [gate_registers $gate]
  set xs {}
  set ys {}
  foreach register $registers {
    set inst [sta::sta_to_db_inst [get_cells $register]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[llength $xs] > 0 ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) : 0.0}]
  set buffers [expr {[dict exists $behind_gate $gate buffers] ? [dict get $behind_gate $gate buffers] : 0}]
  set wire [expr {[dict exists $behind_gate $gate wire] ? 1e12 * [dict get $behind_gate $gate wire] : 0.0}]
  set pins [expr {[dict exists $behind_gate $gate pin] ? 1e12 * [dict get $behind_gate $gate pin] : 0.0}]
  lappend gate_rows [list [expr {$wire + $pins}] $wire $pins [llength $registers] $buffers $spread $tree_of($gate) $gate]
  add totals all registers [llength $registers]
  add totals all buffers $buffers
}
puts "FIRST GATES: [llength $gate_rows] gates, [dict get $totals all registers] registers, [dict get $totals all buffers] buffers behind them"
puts [format "  %8s %8s %8s %6s %6s %8s  %s" "cap pF" wire pins regs bufs "spread" gate]
foreach row [lsort -real -decreasing -index 0 $gate_rows] {
  lassign $row total wire pins registers buffers spread tree gate
  puts [format "  %8.2f %8.2f %8.2f %6d %6d %8.0f  %s %s" $total $wire $pins $registers $buffers $spread $tree $gate]
}

# ARRIVALS BY UNIT
# Arrival at the clock pins of each core_clk unit, named by its first gate's unit or, ungated,
# by the register's first two name parts.
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} continue
  set name [get_full_name [$pin instance]]
  if {[kind [get_property [$pin instance] ref_name]] eq "gate"} continue
  set gate [root_gate $name]
  set label [expr {$gate ne "" ? [dict get $unit $gate] : "ungated [join [lrange [split $name .] 0 1] .]"}]
  if {$label eq ""} { set label "(several units) $gate" }
  regsub -all {\[[0-9]+\]} $label "" label
  dict lappend arrivals $label [get_property $pin arrival_max_rise]
}
set all {}
dict for {label values} $arrivals { set all [concat $all $values] }
puts [format "CORE_CLK ARRIVALS (ns): %d clock pins, mean %.3f, min %.3f, max %.3f" [llength $all] \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
foreach label [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $label]
  puts [format "  %6d  mean %6.3f  min %6.3f  max %6.3f  %s" [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $label]
}

# SRAM CLOCK LEADS
foreach inst [get_cells -quiet *] {
  if {![string match RM_IHPSG13* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  set prefix [string range $name 0 end-[string length u_macro]]
  set values {}
  foreach pin [get_pins -quiet -hierarchical $prefix*/CLK] { lappend values [get_property $pin arrival_max_rise] }
  set own [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
  puts [format "SRAM CLOCK %-52s %6.3f ns, %4d registers at %6.3f, lead %6.3f" $name $own [llength $values] $mean [expr {$mean - $own}]]
}

# CLOCK PIN SLEW
set worst 0.0
set count 0
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */GCLK}] {
  if {[llength [get_property $pin clocks]] == 0} continue
  set worst [expr {max($worst, [get_property $pin slew_max])}]
  incr count
}
puts [format "CLOCK PIN SLEW: worst %.3f ns over %d clock pins" $worst $count]

# TIMING
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "TIMING %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $env(CLOCK_REPORT_MODE) $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
