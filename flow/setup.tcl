set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/phdp"}]
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $thread_count

set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams { read_lef $platform/lef/$sram.lef }

# The SRAM views are run-time copies with A_DOUT's load limit in pF (see the Makefile). The SRAMs ship their
# fast view at -55 C only; it stands in for fast_1p32V_m40C. A view session loads its one corner alone.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_views $corner] cells pads sram_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach sram $srams { read_liberty -corner $corner $build_dir/kit/${sram}_$sram_corner.lib }
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# The antenna diodes on a net, as the timer's pins. Each diode sits at the gate that it guards, so a stage
# that moves a net's far gates to a new buffer moves the diodes with them. Left on the driver's net, a diode
# would keep the old wire on the driver beside the buffer's new one.
proc net_diodes {net} {
  set diodes {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend diodes $pin }
  }
  return $diodes
}

# Slacks come back from the timer in seconds.
proc report_timing_figures {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "TIMING %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# On more than one thread the mirroring step's result follows the threads' timing, so that two builds at the
# same thread count can differ by a mirrored cell (run record r45 rebuilds). It runs on one.
proc optimize_mirroring_one_thread {} {
  global thread_count
  set_thread_count 1
  optimize_mirroring
  set_thread_count $thread_count
}
