source flow/setup.tcl
source flow/scan.tcl
source flow/fanout.tcl
load_stage pdn
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]

# LINK FIFO ARRAY
# The link FIFO's 1,152 storage flops go down as an array before global placement, held there while the rest
# is placed round them. Left to the placer they spread round ring memory 2 and up the east strip, and their
# read-mux and clock nets crossed both ring memories, where no vertical layer is free: most of the
# global-route overflow after the tree lay there (run record r26). The array stands in the link band against
# ring memory 2's halo. Each FIFO row takes two placement rows of 18 flops, so that each bit keeps one
# column for its write line and its read-mux inputs. The rows left over spread evenly through the array, and
# the gaps between the flops, for the read mux and the row clock gates.
proc place_fifo_array {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_core\.u_link_fifo\.storage\[(\d+)\]\[(\d+)\]} $name - row bit]} {
      set flop($row,$bit) $inst
    }
    if {$name eq "u_core.u_backend.u_dot_ring.g_memory\[2\].u_memory.u_macro"} { set ring $inst }
  }
  if {[array size flop] != 32 * 36 || ![info exists ring]} {
    error "link FIFO array: [array size flop] storage flops, ring memory 2 [info exists ring]"
  }
  set pitch [expr {round(26.0 * $dbu)}]
  set east [expr {[[$ring getBBox] xMin] - round(25.0 * $dbu)}]
  set west [expr {$east - 18 * $pitch}]
  set top [expr {[[$ring getBBox] yMax] + round(95.0 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $west && [$box xMax] >= $east && [$box yMax] <= $top} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set free [expr {[llength $rows] - 64}]
  if {$free < 0} { error "link FIFO array: [llength $rows] rows below the ring memories, 64 needed" }
  set used {}
  set index 0
  foreach row $rows {
    # the free rows spread evenly through the array
    if {$free > 0 && ($index + 1) * $free / [llength $rows] != $index * $free / [llength $rows]} {
      incr index
      continue
    }
    lappend used $row
    incr index
  }
  set used [lrange $used 0 63]
  for {set row 0} {$row < 32} {incr row} {
    for {set bit 0} {$bit < 36} {incr bit} {
      set placement_row [lindex $used [expr {2 * $row + $bit / 18}]]
      set site [[$placement_row getSite] getWidth]
      set origin [[$placement_row getBBox] xMin]
      set x [expr {$west + ($bit % 18) * $pitch}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      set inst $flop($row,$bit)
      $inst setOrient [$placement_row getOrient]
      $inst setLocation $x [[$placement_row getBBox] yMin]
      $inst setPlacementStatus FIRM
    }
  }
  puts [format "LINK FIFO ARRAY x %.1f to %.1f um, rows %.1f to %.1f um" [expr {double($west) / $dbu}] \
    [expr {double($east) / $dbu}] [expr {double([[[lindex $used 0] getBBox] yMin]) / $dbu}] \
    [expr {double([[[lindex $used end] getBBox] yMax]) / $dbu}]]
  return [lmap key [array names flop] {set flop($key)}]
}
set fifo_flops [place_fifo_array]

# LINK RESET SYNCHRONISER
# The link_clk reset synchroniser goes down beside the FIFO array's west end, which its reset reaches first.
# Left to the placer it sat beside the core reset synchroniser near the north pads, 2.5 mm from the link_clk
# pad, and 19 clock buffers that run whatever the inks do served its three flops (0.41 mW of r35's idle
# power).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set array_west [tcl::mathfunc::min {*}[lmap inst $fifo_flops {lindex [$inst getLocation] 0}]]
set array_south [tcl::mathfunc::min {*}[lmap inst $fifo_flops {lindex [$inst getLocation] 1}]]
set array_north [tcl::mathfunc::max {*}[lmap inst $fifo_flops {lindex [$inst getLocation] 1}]]
set reset_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_link_reset.stages*} [$inst getName]]} { lappend reset_flops $inst }
}
if {[llength $reset_flops] != 3} { error "link reset synchroniser: [llength $reset_flops] flops" }
set reset_x [expr {$array_west - 40 * $dbu}]
set reset_y [expr {($array_south + $array_north) / 2}]
foreach inst $reset_flops {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus FIRM
  incr reset_y [expr {4 * $dbu}]
}
puts [format "LINK RESET SYNCHRONISER at %.1f %.1f um" [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}]]

# LINK CREDIT
# The credit register, the other registers behind its clock gate, the gate and the gate's enable register go
# down together at the free row positions nearest to link_credit's pad, which lie in the upper bank channel.
# Left to the placer, the credit register sat in that channel and its gate 2 mm away in the link band, at
# the end of a gated clock wire that gave the register 524 ps of clock-pin slew at typical (r37).
proc place_near_pad {inst pad_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pad [[$block findInst $pad_name] getBBox]
  if {[$pad xMax] <= [$core xMin]} {
    set target_x [$core xMin]
    set target_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  } else {
    set target_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set target_y [$core yMin]
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set site [[$row getSite] getWidth]
    set x [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set y [$box yMin]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {[llength $best] > 0 && $distance >= [lindex $best 0]} continue
    set free 1
    foreach held $::held_boxes {
      lassign $held x0 y0 x1 y1
      if {$x0 < $x + $width && $x1 > $x && $y0 < $y + $height && $y1 > $y} {
        set free 0
        break
      }
    }
    if {$free} { set best [list $distance $x $y $row] }
  }
  if {[llength $best] == 0} { error "no free row position near $pad_name" }
  lassign $best distance x y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::held_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set held_boxes {}
foreach inst [concat $fifo_flops $reset_flops] {
  set box [$inst getBBox]
  lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set credit_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core\.u_link_rx\.(credit\$|credits_started|credit_pending|credit_clock_enable|u_credit_gate\.u_cell)} $name]} {
    place_near_pad $inst pad_link_credit
    lappend credit_cells $inst
  }
}
if {[llength $credit_cells] != 10} { error "link credit: [llength $credit_cells] cells, 10 expected" }
lassign [[lindex $credit_cells 0] getLocation] x y
puts [format "LINK CREDIT %d cells near %.1f %.1f um" [llength $credit_cells] [expr {double($x) / $dbu}] \
  [expr {double($y) / $dbu}]]

# GLOBAL PLACEMENT
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach inst [concat $fifo_flops $reset_flops $credit_cells] { $inst setPlacementStatus PLACED }

# SCAN CHAINS
# The chain lists feed the scan shift simulation.
stitch_scan_chains $build_dir/scan_chains.txt

# TIE CELLS
# Synthesis leaves one tie cell for each value, and its net spans the die (7,964 reset pins on the high one).
# repair_tie_fanout would give every pin a cell of its own, so the pins are grouped here instead: at most
# eight in one 40 um square, the kit's fanout limit, each group on its own cell at its centre.
proc split_tie_nets {master_name label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bin [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set created 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} continue
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set groups [dict create]
    foreach load [$net getITerms] {
      if {$load eq $output} continue
      lassign [[$load getInst] getLocation] x y
      dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" $load
    }
    dict for {key loads} $groups {
      for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set members [lrange $loads $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        foreach load $members {
          lassign [[$load getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set cell [odb::dbInst_create $block $master ${label}_$created]
        $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $cell setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block ${label}_net_$created]
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $group_net }
        }
        foreach load $members {
          $load disconnect
          $load connect $group_net
        }
        incr created
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "TIE $master_name: $created cells"
}
split_tie_nets sg13g2_tiehi tie_high
split_tie_nets sg13g2_tielo tie_low
global_connect


# REPAIR
# Both corners are loaded, so repair sees slew, load and setup at slow and fast together.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# FANOUT TREES
# Repair leaves nets that the SDC holds constant in mission mode, such as the scan enable (7,555 loads on one
# inverter) and the MBIST run flag. Each such net gets a tree of buffers, eight loads to a buffer, built from
# the loads up: each level takes its loads in rows of growing height, alternately east and west, and gives
# every eight in a row one buffer at their centre. Clock nets are left to the clock tree stage.
repair_fanout fanout_tree

# DETAILED PLACEMENT
# Cells that global placement leaves in the halo between back-to-back macros travel to the nearest channel.
detailed_placement -max_displacement {1500 1500}
optimize_mirroring_one_thread
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_timing_figures place
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3

save_stage place
