# Loads and slews of every pin against the Liberty and SDC limits, at one corner in one mode, on a
# database with its extracted parasitics, as OpenSTA's limit checks read them.
set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
set name "electrical $corner $mode"

foreach path [concat $env(CHECK_ODB) $env(CHECK_SPEF) $env(CHECK_SDC) $env(CHECK_LIBS)] {
  if {![file exists $path]} {
    puts "FAIL $name: $path missing"
    exit 1
  }
}

foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $env(CHECK_ODB)
read_spef $env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)

# BOARD-LOAD PINS
# Output pads' outside pins under the board load, which sign-off lists under [[timing.macro_pin]] and holds
# to their tables' range: they are printed and not counted.
set board_patterns [expr {[info exists env(CHECK_BOARD_PINS)] ? $env(CHECK_BOARD_PINS) : {}}]
proc board_pin {pin_name} {
  foreach pattern $::board_patterns {
    if {[string match $pattern $pin_name]} { return 1 }
  }
  return 0
}

# The report's rows: a section heading names the check, each row a pin, its limit, value and slack.
# A line that is neither is an error, so that a change of format cannot pass as a clean report.
proc report_rows {file} {
  set rows {}
  set check ""
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+} $line]} continue
    if {$line in {"max slew" "max capacitance"}} {
      set check $line
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line - pin limit value slack]} {
      lappend rows [list $check $pin $limit $value $slack]
      continue
    }
    close $stream
    puts "FAIL $::name: unparsed line in $file: $line"
    exit 1
  }
  close $stream
  return $rows
}

set violators [file rootname $env(CHECK_LOG)]_violators.rpt
set worst [file rootname $env(CHECK_LOG)]_worst.rpt
report_check_types -max_slew -max_capacitance -violators -digits 4 > $violators
report_check_types -max_slew -max_capacitance -digits 4 > $worst

# VERDICT
set misses {}
set board {}
foreach row [report_rows $violators] {
  lassign $row check pin limit value slack
  set line [format "%s %s %s against %s" $check $pin $value $limit]
  if {[board_pin $pin]} {
    lappend board $line
  } else {
    lappend misses $line
  }
}
# The timer's own counts must agree with the report's rows.
set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$counted != [llength $misses] + [llength $board]} {
  puts "FAIL $name: the timer counts $counted misses, the report lists [expr {[llength $misses] + [llength $board]}]"
  exit 1
}
# The worst pin of each check shows that both checks had pins to read.
set closest [dict create]
foreach row [report_rows $worst] {
  lassign $row check pin limit value slack
  dict set closest $check [format "%s %s against %s" $pin $value $limit]
}
foreach check {"max slew" "max capacitance"} {
  if {![dict exists $closest $check]} {
    puts "FAIL $name: no pin with a $check limit"
    exit 1
  }
}
foreach line $board {
  puts "note: $name: board-load pin, held by sign-off to its tables' range: $line"
}
foreach check {"max capacitance" "max slew"} {
  foreach line [lrange [lsearch -all -inline -glob $misses "$check *"] 0 9] {
    puts "  $line"
  }
}
if {[llength $misses] > 0} {
  puts "FAIL $name: [llength $misses] pins over their limit (report $violators)"
  exit 1
}
puts "PASS $name: no pin over its slew or load limit; worst slew [dict get $closest {max slew}], worst load [dict get $closest {max capacitance}]"
