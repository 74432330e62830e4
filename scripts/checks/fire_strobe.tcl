set corner $env(CHECK_CORNER)
set name "fire strobe $corner"
set strobe_ports {head_fire[0] head_fire[1] head_fire[2] head_fire[3]}
set encoder_port enc_pulse
set synchroniser_pattern *u_fire_timer.u_encoder_sync.stage_first*

proc fail {message} {
  global name
  puts "FAIL $name: $message"
  exit 1
}

# REPORT TEXT
# OpenSTA's with_output_to_variable runs its body in its own scope and drops any error, so a report is
# taken here in the caller's scope and an error stops the check.
proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$status} { fail "report failed: $error" }
  return $text
}

# PATH REPORTS
# Lines of a full_clock_expanded report up to the data arrival time.
proc data_lines {report} {
  set lines [split $report "\n"]
  return [lrange $lines 0 [lsearch -glob $lines "*data arrival time"]]
}

proc find_line {lines text} {
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[string first $text [lindex $lines $index]] >= 0} { return $index }
  }
  return -1
}

proc is_pad {line} {
  return [regexp {\(sg13g2_IOPad\S*\)$} $line]
}

# Cell outputs on a path, the pads' outside pins aside, must have parasitics.
proc check_parasitics {lines} {
  global bare_drivers
  foreach line $lines {
    if {[regexp {\s[v^] (\S+) \((\S+)\)$} $line -> pin cell] && $cell ni {in out}
        && !([is_pad $line] && [string match */pad $pin]) && [dict exists $bare_drivers $pin]} {
      fail "$pin on a path has no parasitics"
    }
  }
}

# INPUT FILES
foreach path [concat $env(CHECK_ODB) $env(CHECK_SPEF) $env(CHECK_SDC) $env(CHECK_LIBS)] {
  if {![file exists $path]} { fail "$path missing" }
}

# LIBRARIES AND DESIGN
# One corner a session: with several loaded, a corner's arrivals can take another corner's delays.
foreach lib $env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $env(CHECK_ODB)
read_spef $env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)

# PARASITICS
# Drivers the SPEF leaves bare, fully or in part. The chip's ports, the pads' outside pins and the dummy
# clock loads have no wires of their own; any other bare driver on a path stops the check.
set annotation [report_text { report_parasitic_annotation -report_unannotated }]
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
  fail "no parasitic annotation summary"
}
set bare_drivers [dict create]
foreach {-> pin} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  dict set bare_drivers $pin 1
}

# CLOCKS
set core_clock [get_clocks -quiet core_clk]
set head_clock [get_clocks -quiet head_clk]
if {$core_clock eq "" || $head_clock eq ""} { fail "core_clk or head_clk not defined by $env(CHECK_SDC)" }
set period [get_property $core_clock period]
if {![string is double -strict $period] || $period <= 0} { fail "core_clk has no period" }
set core_clock_port [get_full_name [lindex [get_property $core_clock sources] 0]]
set head_clock_source [get_full_name [lindex [get_property $head_clock sources] 0]]

# OUTPUT SIDE
# Arrival at each strobe pin after the core_clk edge at the pad that launches it, read from the full
# path: the launch clock must run from the core_clk port through the head clock's source pin, so that the
# divider and the head clock buffer are counted, and the last cell must be the output pad.
set output_side ""
foreach port_name $strobe_ports {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} { fail "no port $port_name" }
  set port_worst ""
  foreach edge {-rise_to -fall_to} {
    set report [report_text {
      report_checks -path_delay max -from [list $core_clock $head_clock] $edge $port \
        -format full_clock_expanded -digits 4
    }]
    set edge_pattern {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$}
    if {![regexp -line $edge_pattern $report -> edge_time launch_clock]} {
      fail "no path from core_clk or head_clk to $port_name ($edge)"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $report -> arrival]} {
      fail "no data arrival time in the report to $port_name"
    }
    regexp -line {^Startpoint: (\S+)} $report -> startpoint
    set lines [data_lines $report]
    set clock_in [find_line $lines " $core_clock_port (in)"]
    set source_line [find_line $lines " $head_clock_source ("]
    set port_line [find_line $lines " $port_name (out)"]
    if {$clock_in < 0 || ![is_pad [lindex $lines $clock_in+1]]} {
      fail "launch clock to $port_name does not start at the $core_clock_port pad"
    }
    if {$launch_clock eq [get_name $head_clock] && $source_line < $clock_in} {
      fail "launch clock to $port_name does not pass $head_clock_source"
    }
    if {$port_line < 0 || ![is_pad [lindex $lines $port_line-1]]} {
      fail "path to $port_name does not end through an output pad"
    }
    check_parasitics $lines
    set figure [expr {$arrival - $edge_time}]
    if {$port_worst eq "" || $figure > [lindex $port_worst 0]} {
      set port_worst [list $figure $startpoint $launch_clock $report]
    }
  }
  lassign $port_worst figure startpoint launch_clock report
  puts [format "note: %s: %s %.3f ns from the core_clk pad edge, launched by %s at %s" \
    $name $port_name $figure $launch_clock $startpoint]
  if {$output_side eq "" || $figure > [lindex $output_side 0]} {
    set output_side [list $figure $port_name $report]
  }
}

# INPUT SIDE
# Arrival at the first synchroniser flop plus its setup, less that flop's early clock arrival from the
# core_clk pad. The SDC bounds the pin with -ignore_clock_latency, so the clock arrival comes from the
# path end and not from the report. The output side counts the same core_clk pad and tree trunk late, with
# no credit for the part they share; the note gives the late clock arrival beside the early one.
set synchroniser [get_cells -quiet -hierarchical $synchroniser_pattern]
if {[llength $synchroniser] != 1} { fail "[llength $synchroniser] cells match $synchroniser_pattern" }
set input_side ""
foreach edge {-rise_from -fall_from} {
  set ends [find_timing_paths -path_delay max $edge [get_ports $encoder_port] -to $synchroniser]
  if {[llength $ends] == 0} { fail "no path from $encoder_port ($edge) to [get_full_name $synchroniser]" }
  set end [lindex $ends 0]
  if {[get_name [$end target_clk]] ne [get_name $core_clock]} {
    fail "[get_full_name $synchroniser] is not clocked by core_clk"
  }
  set arrival [expr {1e9 * [$end data_arrival_time]}]
  set setup [expr {1e9 * [$end margin]}]
  set clock_arrival [expr {1e9 * [$end target_clk_delay]}]
  set clock_late [get_property [[$end target_clk_path] pin] arrival_max_rise]
  set figure [expr {$arrival + $setup - $clock_arrival}]
  set report [report_text {
    report_checks -path_delay max $edge [get_ports $encoder_port] -to $synchroniser \
      -format full_clock_expanded -digits 4
  }]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $report -> report_arrival]
      || abs($report_arrival - $arrival) > 0.001} {
    fail "the report from $encoder_port does not show the path end's arrival of [format %.4f $arrival] ns"
  }
  set lines [data_lines $report]
  set pin_line [find_line $lines " $encoder_port (in)"]
  if {$pin_line < 0 || ![is_pad [lindex $lines $pin_line+1]]} {
    fail "path from $encoder_port does not pass its input pad"
  }
  check_parasitics $lines
  if {$input_side eq "" || $figure > [lindex $input_side 0]} {
    set input_side [list $figure $arrival $setup $clock_arrival $clock_late $report]
  }
}
lassign $input_side input_figure input_arrival input_setup input_clock input_clock_late report
puts [format "note: %s: input side %.3f ns, arrival %.3f ns plus setup %.3f ns less early clock arrival %.3f ns" \
  $name $input_figure $input_arrival $input_setup $input_clock]
puts [format "note: %s: late clock arrival %.3f ns at %s" $name $input_clock_late [get_full_name $synchroniser]]

# WORST PATHS
# Printed a line at a time: openroad's log repeats a piece of a single long puts near 4 kB.
foreach {title text} [list "WORST INPUT PATH" $report "WORST OUTPUT PATH" [lindex $output_side 2]] {
  puts $title
  foreach line [split $text "\n"] {
    puts $line
  }
}

# VERDICT
set output_figure [lindex $output_side 0]
set sum [expr {$input_figure + $output_figure}]
set cycles [expr {5 + $sum / $period}]
set line [format "input side %.3f ns, output side %.3f ns at %s, sum %.3f ns" \
  $input_figure $output_figure [lindex $output_side 1] $sum]
append line [format " against the core_clk period of %.4f ns, %.2f core cycles from pin to pin against 6" \
  $period $cycles]
if {$sum > $period} {
  puts "FAIL $name: $line"
  exit 1
}
puts "PASS $name: $line"
