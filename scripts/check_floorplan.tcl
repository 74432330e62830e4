source flow/setup.tcl
load_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "CASE $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
proc verdict {name passed detail} {
  global misses
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "MISS"}] $name $detail]
  if {!$passed} { incr misses }
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set square [list [expr {round(0.8 * $die_width)}] [expr {$die_height - round(0.2 * $die_width)}] $die_width $die_height]

# UTILIZATION
# Free area is the row area outside every hard placement blockage: halos, the notch corner. Rows under
# the macros are already cut. The rule is the placement's, before the tree and repair add their cells, so a
# later database is judged on the placement it was built from (CHECK_PLACEMENT_ODB).
set placement_block $block
if {[info exists ::env(CHECK_PLACEMENT_ODB)] && $::env(CHECK_PLACEMENT_ODB) ne ""} {
  set placement_db [odb::dbDatabase_create]
  odb::read_db $placement_db $::env(CHECK_PLACEMENT_ODB)
  set placement_block [[$placement_db getChip] getBlock]
  puts "UTILIZATION on $::env(CHECK_PLACEMENT_ODB)"
}
set blockages {}
foreach blockage [$placement_block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [box_of [$blockage getBBox]] }
}
set free 0.0
foreach row [$placement_block getRows] {
  set box [box_of [$row getBBox]]
  lassign $box x0 y0 x1 y1
  set cuts {}
  foreach blocked $blockages {
    if {[overlaps $box $blocked]} { lappend cuts [list [expr {max($x0, [lindex $blocked 0])}] [expr {min($x1, [lindex $blocked 2])}]] }
  }
  set covered 0
  set reach $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$to <= $reach} continue
    set covered [expr {$covered + $to - max($from, $reach)}]
    set reach $to
  }
  set free [expr {$free + double($x1 - $x0 - $covered) * ($y1 - $y0)}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$placement_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
set free_um2 [expr {$free / $dbu / $dbu}]
set area_um2 [expr {$cell_area / $dbu / $dbu}]
set utilization [expr {$free > 0 ? 100.0 * $cell_area / $free : 0}]
verdict utilization [expr {abs($utilization - 53.0) <= 2.0}] \
  [format "%.1f%% of %.0f um2 free (%d cells, %.0f um2), target 53 +- 2" $utilization $free_um2 $cell_count $area_um2]

# NORTHEAST SQUARE
# The pad ring's corner cell and fillers carry only its supply rails through the square and count as fill.
set intruders {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_Filler* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq "sg13g2_Corner"} continue
  if {[overlaps [box_of [$inst getBBox]] $square]} { lappend intruders "cell [$inst getName]" }
}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $square]} { lappend intruders "row [$row getName]" }
}
set point_decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_of $box] $square]} { lappend intruders "[$net getName] supply shape at [microns [$box xMin]] [microns [$box yMin]]" }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $point_decoder begin $wire
  while {[set op [$point_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$point_decoder getPoint] x y
    if {[overlaps [list $x $y $x $y] $square]} {
      lappend intruders "[$net getName] wire"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [box_of $box] $square]} { lappend intruders "terminal [$bterm getName]" }
    }
  }
}
verdict northeast_square [expr {[llength $intruders] == 0}] \
  [format "%.0f x %.0f um at %.0f %.0f; %s" [microns [expr {[lindex $square 2] - [lindex $square 0]}]] \
     [microns [expr {[lindex $square 3] - [lindex $square 1]}]] [microns [lindex $square 0]] [microns [lindex $square 1]] \
     [expr {[llength $intruders] ? [lrange $intruders 0 4] : "only fill"}]]

# PAD SIDES AND ORDER
proc bits {name high low} {
  set names {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend names pad_${name}_$bit }
  return $names
}
set expected [dict create \
  north [list pad_core_clk pad_rst_n pad_enc_pulse pad_test_mode pad_scan_en pad_tck pad_tms pad_tdi pad_tdo pad_trst_n] \
  east [concat [bits head_data 9 0] pad_head_clk [bits head_data 19 10] [bits head_fire 3 0]] \
  south [bits link_data 31 16] \
  west [concat pad_link_clk pad_link_valid [bits link_data 15 0] pad_link_credit]]
set supplies [dict create north {vdd 2 vss 2 iovdd 1 iovss 1} east {iovdd 2 iovss 2} \
  south {vdd 2 vss 2 iovss 1} west {vdd 2 vss 2 iovdd 1 iovss 1}]
set sides [dict create north {} east {} south {} west {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set distances [list [expr {$die_height - $y1}] north [expr {$die_width - $x1}] east $y0 south $x0 west]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set along [expr {$side in {north south} ? $x0 : $y0}]
  dict lappend sides $side [list $along [$inst getName]]
}
dict for {side placed} $sides {
  set order {}
  foreach entry [lsort -integer -index 0 $placed] { lappend order [lindex $entry 1] }
  set signals {}
  set kinds {}
  set runs 0
  set previous signal
  foreach name $order {
    if {[regexp {^pad_(vdd|vss|iovdd|iovss)_[nesw][0-9]+$} $name -> kind]} {
      dict incr kinds $kind
      if {$previous eq "signal"} { incr runs }
      set previous supply
    } else {
      lappend signals $name
      set previous signal
    }
  }
  set wanted_kinds [dict get $supplies $side]
  set kinds_match [expr {[lsort -stride 2 $kinds] eq [lsort -stride 2 $wanted_kinds]}]
  set order_match [expr {$signals eq [dict get $expected $side]}]
  verdict pads_$side [expr {$order_match && $kinds_match && $runs >= 2}] \
    [format "%d pads, signal order %s, supplies %s in %d groups" [llength $order] \
       [expr {$order_match ? "as planned" : "differs: $signals"}] $kinds $runs]
}

# MACRO ORIENTATION AND CHANNELS
# Each SRAM's signal pins must lie on one edge, and a 20 um strip beyond that edge must be placeable rows,
# free of other macros and of blockages.
array set facing {south R0 north MX east R90 west R270}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list [expr {[$pin yMin] - [$box yMin]}] south [expr {[$box yMax] - [$pin yMax]}] north \
                     [expr {[$pin xMin] - [$box xMin]}] west [expr {[$box xMax] - [$pin xMax]}] east]
    dict incr sides [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  }
  return $sides
}
set reach [expr {20 * $dbu}]
foreach inst $macros {
  set sides [pin_side $inst]
  set side [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set strip [dict get [dict create \
    south [list $x0 [expr {$y0 - $reach}] $x1 $y0] north [list $x0 $y1 $x1 [expr {$y1 + $reach}]] \
    west [list [expr {$x0 - $reach}] $y0 $x0 $y1] east [list $x1 $y0 [expr {$x1 + $reach}] $y1]] $side]
  set problems {}
  if {[dict size $sides] != 1} { lappend problems "pins on [dict keys $sides]" }
  if {[$inst getOrient] ne $facing($side)} { lappend problems "orientation [$inst getOrient]" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_of [$other getBBox]]]} { lappend problems "faces [$other getName]" }
  }
  foreach blocked $blockages {
    if {[overlaps $strip $blocked]} { lappend problems "faces a blockage"; break }
  }
  set row_length 0
  foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {[overlaps $box $strip]} { set row_length [expr {$row_length + min([lindex $box 2], [lindex $strip 2]) - max([lindex $box 0], [lindex $strip 0])}] }
  }
  if {$row_length == 0} { lappend problems "no rows beyond the pin edge" }
  if {[$inst getLocation] ne [list [expr {[lindex [$inst getLocation] 0] / 5 * 5}] [expr {[lindex [$inst getLocation] 1] / 5 * 5}]]} {
    lappend problems "off the manufacturing grid"
  }
  verdict macro [expr {[llength $problems] == 0}] \
    [format "%s %s pins %s%s" [$inst getName] [$inst getOrient] $side [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
}
verdict macro_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs"

# ROUTING LAYERS
set layer_settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export (MIN|MAX)_ROUTING_LAYER = (\S+)} $line -> which layer]} { dict set layer_settings config_$which $layer }
}
close $config
set routing [open flow/routing.tcl]
foreach line [split [read $routing] "\n"] {
  if {[regexp {^set (min|max)_routing_layer (\S+)} $line -> which layer]} { dict set layer_settings routing_$which $layer }
}
close $routing
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_ok [expr {[dict size $layer_settings] == 4}]
dict for {key layer} $layer_settings {
  if {$layer ni $allowed} { set layers_ok 0 }
  if {[string match *MAX $key] || [string match *max $key]} { if {$layer ne "Metal5"} { set layers_ok 0 } }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {[[$decoder getLayer] getName] ni $allowed} { incr high_wires }
    }
  }
}
verdict routing_layers [expr {$layers_ok && $high_wires == 0}] "$layer_settings; signal shapes above Metal5: $high_wires"

# TOPMETAL2 SPACING
# Rule TM2.bR: next to a TopMetal2 line wider than 5 um, a parallel neighbour over more than 50 um keeps
# 5 um away.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend shapes [list [box_of $box] [$net getName]] }
    }
  }
}
set wide_limit [expr {5 * $dbu}]
set run_limit [expr {50 * $dbu}]
set crowded {}
foreach first $shapes {
  lassign [lindex $first 0] ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide_limit} continue
  foreach second $shapes {
    if {$second eq $first} continue
    lassign [lindex $second 0] bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    if {($run_x > $run_limit && $gap_y >= 0 && $gap_y < $wide_limit) || ($run_y > $run_limit && $gap_x >= 0 && $gap_x < $wide_limit)} {
      lappend crowded [format "%.1f %.1f" [microns $ax0] [microns $ay0]]
    }
  }
}
verdict topmetal2_spacing [expr {[llength $crowded] == 0}] "[llength $shapes] shapes; too close at: [lrange [lsort -unique $crowded] 0 4]"

# SCAN CHAINS
# Nine chains, each from its scan input buffer's output through the scan data pins of its flops to its scan
# output buffer's input, through buffers only; no flop twice, and every mux-D flop in a chain.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|dlygate)} $master] && ![string match u_core.u_scan_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD" || [string match u_core.u_scan_out_* [$inst getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained [dict create]
set chain_lengths {}
set chain_problems {}
for {set chain 0} {$chain < 9} {incr chain} {
  set head [$block findInst u_core.u_scan_in_$chain.u_cell]
  set tail [$block findInst u_core.u_scan_out_$chain.u_cell]
  if {$head eq "NULL" || $tail eq "NULL"} {
    lappend chain_problems "chain $chain has no end buffers"
    continue
  }
  set net [[$head findITerm X] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {$inst eq $tail} {
      set ended 1
      break
    }
    if {[string match u_core.u_scan_out_* [$inst getName]]} {
      lappend chain_problems "chain $chain ends on [$inst getName]"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_problems "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
if {$scan_flops == 0} {
  lappend chain_problems "no mux-D flops"
} elseif {[dict size $chained] != $scan_flops} {
  lappend chain_problems "[expr {$scan_flops - [dict size $chained]}] mux-D flops in no chain"
}
verdict scan_chains [expr {[llength $chain_problems] == 0}] \
  "lengths $chain_lengths, [dict size $chained] of $scan_flops mux-D flops[expr {[llength $chain_problems] ? ": [join [lrange $chain_problems 0 3] {; }]" : ""}]"

if {$misses} {
  puts "CHECK FLOORPLAN: $misses miss(es)"
  exit 1
}
puts "CHECK FLOORPLAN: all passed"
