set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
set name "clock slew $corner $mode"

foreach path [concat $env(CHECK_ODB) $env(CHECK_SPEF) $env(CHECK_SDC) $env(CHECK_LIBS)] {
  if {![file exists $path]} {
    puts "FAIL $name: $path missing"
    exit 1
  }
}

# LIBRARIES AND DESIGN
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
source $env(CHECK_LIMITS)
read_db $env(CHECK_ODB)
read_spef $env(CHECK_SPEF)

# CONSTRAINTS
# set_max_transition is wrapped while the SDC is read, to keep each clock's clock-path limit.
set ::clock_path_limit [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    foreach clock [lindex $words 1] {
      set clock_name [get_name $clock]
      if {![dict exists $::clock_path_limit $clock_name] || $value < [dict get $::clock_path_limit $clock_name]} {
        dict set ::clock_path_limit $clock_name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# BOARD-LOAD PINS
# Output pads' outside pins under the board load, which sign-off lists under [[timing.macro_pin]]: their slew
# is the board's edge, which the pads' Liberty limits (1.2 ns) don't describe. It is measured and printed,
# and not held to that limit.
set board_patterns [expr {[info exists env(CHECK_BOARD_PINS)] ? $env(CHECK_BOARD_PINS) : {}}]
set board_pins {}

# CLOCK NETWORK PINS
set checked 0
set unlimited {}
set misses {}
set worst_ratio 0.0
set worst ""
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set board 0
  foreach pattern $board_patterns {
    if {[string match $pattern [get_full_name $pin]]} { set board 1 }
  }
  if {$board} {
    lappend board_pins [format "%s %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
    continue
  }
  set cell [get_property [sta::Pin_instance $pin] ref_name]
  set port [regsub {\[.*$} [sta::Pin_port_name $pin] ""]
  set limit ""
  set source ""
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if {[dict exists $::clock_path_limit $clock_name]} {
      set value [dict get $::clock_path_limit $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
        set source "SDC $clock_name"
      }
    }
  }
  if {$limit eq "" && [info exists ::liberty_limit($cell/$port)]} {
    set limit $::liberty_limit($cell/$port)
    set source "Liberty $cell/$port"
  } elseif {$limit eq "" && [info exists ::liberty_default($cell)]} {
    set limit $::liberty_default($cell)
    set source "Liberty default of $cell"
  }
  if {$limit eq ""} {
    lappend unlimited [get_full_name $pin]
    continue
  }
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew > $worst_ratio * $limit} {
    set worst_ratio [expr {$slew / $limit}]
    set worst [format "%s %.3f ns against %.3f ns (%s)" [get_full_name $pin] $slew $limit $source]
  }
  if {$slew > $limit} {
    lappend misses [format "%s %.3f ns against %.3f ns (%s)" [get_full_name $pin] $slew $limit $source]
  }
}

# VERDICT
foreach line [lrange $misses 0 19] {
  puts "  $line"
}
foreach line $board_pins {
  puts "note: $name: board-load pin, not held to its Liberty limit: $line"
}
if {[llength $unlimited] > 0} {
  puts "note: $name: [llength $unlimited] clock pins have no limit in the SDC or Liberty, first [lindex $unlimited 0]"
}
if {$checked == 0} {
  puts "FAIL $name: no clock pin found"
  exit 1
}
if {[llength $misses] > 0} {
  puts "FAIL $name: [llength $misses] of $checked clock pins over their limit; worst $worst"
  exit 1
}
puts "PASS $name: $checked clock pins within their limit; closest $worst"
