source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# NOTCH GEOMETRY
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
# The notch's west edge is that of the floor plan's blockage over the northeast corner of the core. The rows
# that reach the core's top no longer show it, since the top bank row stands on the core's edge: in r35 the
# edge came out at 0, and the ring's legs round the notch crossed the west pad ring (an LVS short of
# link_data[0]'s pad with VDD and VSS, and four TopMetal2 shorts with the pad ring's supplies).
set notch_x {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} { set notch_x [microns [$box xMin]] }
}
if {$notch_x eq {}} { error "no blockage over the northeast corner of the core" }
set notch_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [dbu [expr {$notch_x + 1}]]} { set notch_y [expr {max($notch_y, [microns [$box yMax]])}] }
}
puts [format "NOTCH core corner at %.2f %.2f" $notch_x $notch_y]

# RING AND STRAPS
# Every TopMetal2 line is 5 um wide at most, so rule TM2.bR (5 um to a wider line's neighbour over 50 um)
# never binds. The straps are offset so that none runs where the ring turns round the notch.
set ring_width 5.0
set ring_spacing 3.0
set ring_offset 4.0
set strap_width 4.0
set strap_pitch 75.6
set corridor [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]
set half_pitch [expr {$strap_pitch / 2}]
set vertical_offset [expr {fmod($notch_x - 2.0 - $strap_width - $core_x0, $half_pitch)}]
set horizontal_offset [expr {fmod($notch_y - 2.0 - $strap_width - $core_y0, $half_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $vertical_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $horizontal_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins. On a turned SRAM those pins lie across, along
# Metal5, so TopMetal1 drops onto them through Metal5 directly.
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX MY R180} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# RING ROUND THE NOTCH
# pdngen draws its ring round the core's bounding box, and the blockage over the northeast square cuts it
# and the straps there, just outside the square. Each net gets a leg up and a leg across round the notch,
# which the cut ends overlap, and a second pass of pdngen drops the vias where they cross.
proc ring_box {net layer side} {
  global block
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} continue
      lappend found $box
    }
  }
  set key [dict get {top yMax right xMax} $side]
  set best [lindex [lsort -command [list apply {{key a b} { expr {[$b $key] - [$a $key]} }} $key] $found] 0]
  return $best
}

set inner_net [expr {[[ring_box VSS TopMetal1 right] xMin] < [[ring_box VDD TopMetal1 right] xMin] ? "VSS" : "VDD"}]
set outer_net [expr {$inner_net eq "VSS" ? "VDD" : "VSS"}]
set legs {}
foreach net [list $inner_net $outer_net] step {0 1} {
  set start [expr {$ring_offset + $step * ($ring_width + $ring_spacing)}]
  set top [ring_box $net TopMetal2 top]
  set right [ring_box $net TopMetal1 right]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set up [list [dbu [expr {$notch_x + $start}]] [dbu [expr {$notch_y + $start}]] \
            [dbu [expr {$notch_x + $start + $ring_width}]] [$top yMax]]
  set across [list [dbu [expr {$notch_x + $start}]] [dbu [expr {$notch_y + $start}]] \
                [$right xMax] [dbu [expr {$notch_y + $start + $ring_width}]]]
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] {*}$up RING
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$across RING
  dict set legs $net [list $up $across]
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name notch -existing
add_pdn_connect -grid notch -layers {TopMetal1 TopMetal2}
pdngen

# VIAS INSIDE THE PAD RING
# That second pass also drops TopVia2 arrays on the core supply bond pads and the sg13g2_IOPadVdd cells, whose
# pins hold TopMetal1 and TopMetal2 with cuts of their own. Our 1.96 um array over the bond pad's 5.335 um one
# merges cuts and leaves gaps that break TV2.a and TV2.b in the kit's full deck (13,060 markers on release
# 1.2's GDS), which sign-off's DRC, reading the pad cells as black boxes, does not see. The cells join their
# own two metals, so those 18 arrays go. Only the pad's own net loses its vias: in a VDD pad cell the VSS
# vias carry stubs of the ring, and without them the grid check found four VSS shapes unconnected.
set pad_boxes [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match bondpad_* $master]} {
    dict lappend pad_boxes VDD [$inst getBBox]
    dict lappend pad_boxes VSS [$inst getBBox]
  } elseif {$master eq "sg13g2_IOPadVdd"} {
    dict lappend pad_boxes VDD [$inst getBBox]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {$via_layers ne {TopMetal1 TopMetal2}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach pad [dict get $pad_boxes $net] {
        if {$x > [$pad xMin] && $x < [$pad xMax] && $y > [$pad yMin] && $y < [$pad yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "PAD VIAS removed $removed"
if {$removed == 0} { error "no supply via found inside a pad cell; the pass above has changed" }

# GRID CONNECTIVITY
foreach net {VDD VSS} { check_power_grid -net $net }

save_stage pdn
