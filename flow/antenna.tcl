source flow/setup.tcl
load_stage eco
set block [ord::get_db_block]
set report_dir $build_dir/reports

# ANTENNA ROUNDS
# Each net still over the antenna ratio after the ECO passes loses its wires after the repair, and is routed
# again with its diodes and the repair's new guides. The other nets keep their wires. Up to r44 the passes
# did not route a diode's net again, and four nets kept their ratio (up to 472 against 200) through the
# last three passes with three to five diodes each.
remove_fillers
source flow/routing.tcl

# The nets over the ratio, and the instances of the pins that break it.
proc antenna_report {report} {
  check_antennas -report_file $report
  set nets {}
  set insts {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line - name]} { lappend nets $name }
    if {[regexp {^\s+Pin:\s+(\S+)/[A-Z_]+ } $line - inst]} { set pin_inst $inst }
    if {[string match *VIOLATED* $line]} { lappend insts $pin_inst }
  }
  close $stream
  return [list $nets [lsort -unique $insts]]
}

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [antenna_report $report_dir/antenna_round_$round.rpt] names insts
  puts "ANTENNA round $round: [llength $names] nets over the antenna ratio"
  if {[llength $names] == 0} break

  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  }
  global_route -start_incremental

  # A buffer at the end of a long wire breaks the ratio with its small gate: sg13g2_buf_8's input has 3.4
  # times sg13g2_buf_2's gate area and 4 times sg13g2_buf_1's. Such buffers are sized up and legalised
  # with the diodes, and the nets of their other pins are routed again too.
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "antenna report names no instance $name" }
    if {![regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} continue
    puts "ANTENNA round $round: [$inst getName] [[$inst getMaster] getName] to sg13g2_buf_8"
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    set placed [lsearch -all -inline -not -exact $placed $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
  }

  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  detailed_placement -max_displacement {1500 1500}
  foreach inst $placed { $inst setPlacementStatus PLACED }

  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna report names no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -verbose
  detailed_route -output_drc $report_dir/antenna_round_${round}_drc.rpt -droute_end_iter 20 -save_guide_updates \
    -verbose 1
}
set left [llength [lindex [antenna_report $report_dir/antenna.rpt] 0]]
puts "ANTENNA $left nets over the antenna ratio after $rounds rounds at most"

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage antenna
