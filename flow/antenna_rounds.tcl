# ANTENNA ROUNDS
# After a stage's route: diodes go on the nets over the antenna ratio, which are routed again, for up to
# three rounds. Only the diodes move in legalisation. A net still over the ratio after the last round
# stops the stage.
proc antenna_rounds {tag target_stage} {
  global report_dir
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set report $report_dir/${target_stage}_antenna_$round.rpt
    set count [check_antennas -report_file $report]
    puts "$tag antenna round $round: $count nets over the antenna ratio"
    if {$count == 0} return
    if {$round > 3} { error "$tag: $count nets over the antenna ratio after three rounds ($report)" }
    set names {}
    set stream [open $report r]
    while {[gets $stream line] >= 0} {
      if {[regexp {^Net: (\S+)} $line - name]} { lappend names $name }
    }
    close $stream
    if {[llength $names] == 0} { error "$report lists no net" }
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
    }
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    foreach inst $placed { $inst setPlacementStatus LOCKED }
    detailed_placement -max_displacement {500 500}
    foreach inst $placed { $inst setPlacementStatus PLACED }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -verbose
    detailed_route -output_drc $report_dir/${target_stage}_antenna_${round}_drc.rpt -droute_end_iter 20 \
      -save_guide_updates -verbose 1
  }
}
