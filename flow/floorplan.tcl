source flow/setup.tcl
source flow/scan.tcl

read_verilog $build_dir/synth.v
link_design phdp_chip
read_sdc constraints/phdp_func.sdc

# NETLIST CLEAN-UP
# The kept buffers must survive: head_clk is defined on the head clock buffer's output, and the scan stage
# stitches the chains to the scan end buffers. dont_touch is lifted again so that global_connect powers them.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set kept_buffers [get_cells -quiet {*u_head_clk_buf u_core.u_scan_in_*.u_cell u_core.u_scan_out_*.u_cell}]
set_dont_touch $kept_buffers
puts "CELLS before buffer removal [llength [get_cells *]]"
remove_buffers
puts "CELLS after buffer removal [llength [get_cells *]]"
unset_dont_touch $kept_buffers

# SCAN FLOPS
swap_scan_flops

# OUTLINE
# The frozen RTL's outline, from the 53% rule at an aspect of 1.3. An estimate from the synthesised area, the
# scan flops' growth and the macros, halos and notch puts it near 2,750 um wide; placements of the frozen
# netlist then gave 54.1% of the free core at 2740 x 3560 um, 53.3% at 2745 x 3570 um and 50.7% at
# 2750 x 3580 um, since the rows gained between the macros move in steps of the row and routing grids.
set die_width 2745.0
set die_height 3570.0
set pad_ring_depth 320
set core_margin 30
set notch_fraction 0.2
set notch_clearance 30

# A spine between the two macro columns and a corridor west of them carry the vertical routes between the
# channels and the link band, since no vertical layer crosses an SRAM. Neither holds rows.
set spine_width 160
set west_corridor 50

set core_width [expr {$die_width - 2 * ($pad_ring_depth + $core_margin)}]
set core_height [expr {$die_height - 2 * ($pad_ring_depth + $core_margin)}]
puts [format "OUTLINE die %.0f x %.0f um, core %.0f x %.0f um" $die_width $die_height $core_width $core_height]

set core_left [expr {$pad_ring_depth + $core_margin}]
set core_bottom $core_left
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_left}]
set notch_left [expr {(1.0 - $notch_fraction) * $die_width}]
set notch_bottom [expr {$die_height - $notch_fraction * $die_width}]
set core_notch_left [expr {$notch_left - $notch_clearance}]
set core_notch_bottom [expr {$notch_bottom - $notch_clearance}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_bottom \
                $core_notch_left $core_notch_bottom $core_notch_left $core_top $core_left $core_top]

# TRACKS
# The platform's tracks miss the cells' grid (Metal2 at 0.42 um across 0.48 um sites). Tracks on the site
# pitch across and on a ninth of the row height along give the router pin access on its own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

proc bits {name high low} {
  set names {}
  for {set bit $high} {$bit != $low - ($high >= $low ? 1 : -1)} {incr bit [expr {$high >= $low ? -1 : 1}]} {
    lappend names pad_${name}_$bit
  }
  return $names
}

set north_pads [list pad_core_clk pad_vdd_n0 pad_vss_n0 pad_rst_n pad_enc_pulse pad_iovdd_n0 pad_test_mode \
  pad_scan_en pad_iovss_n0 pad_tck pad_tms pad_vdd_n1 pad_vss_n1 pad_tdi pad_tdo pad_trst_n]
set east_pads [concat [bits head_data 9 5] pad_iovss_e0 pad_iovdd_e0 [bits head_data 4 0] pad_head_clk \
  [bits head_data 19 16] pad_iovdd_e1 pad_iovss_e1 [bits head_data 15 10] [bits head_fire 3 0]]
set south_pads [concat [bits link_data 31 28] pad_vdd_s0 pad_vss_s0 [bits link_data 27 24] pad_iovss_s0 \
  [bits link_data 23 20] pad_vdd_s1 pad_vss_s1 [bits link_data 19 16]]
set west_pads [concat pad_link_clk pad_vdd_w0 pad_vss_w0 pad_link_valid [bits link_data 15 10] pad_iovss_w0 \
  pad_iovdd_w0 [bits link_data 9 4] pad_vdd_w1 pad_vss_w1 [bits link_data 3 0] pad_link_credit]

# Pads are spread evenly over the free length of each side; the north and east sides end at the square.
proc spread_pads {row names first last} {
  set pitch [expr {($last - $first) / double([llength $names])}]
  set index 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "pad $name is missing from the netlist" }
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    set start [expr {round($first + ($index + 0.5) * $pitch - $width / 2)}]
    place_pad -row $row -location $start $name
    incr index
  }
}
set pad_ring_start [expr {$pad_ring_depth - 140 + 180}]
spread_pads IO_NORTH $north_pads $pad_ring_start $notch_left
spread_pads IO_EAST $east_pads $pad_ring_start $notch_bottom
spread_pads IO_SOUTH $south_pads $pad_ring_start [expr {$die_width - $pad_ring_start}]
spread_pads IO_WEST $west_pads $pad_ring_start [expr {$die_height - $pad_ring_start}]

place_corners sg13g2_Corner
set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 pad_* -offset {5.0 -70.0}
remove_io_rows

# MACROS
source flow/macros.tcl

# NORTHEAST SQUARE
# Nothing of ours but fill may enter the square: every routing layer is blocked there, and placement in the
# corner of the core next to it, where the ring turns round the notch. The pad ring's corner cell and fillers
# pass through it and count as fill.
set square [list [dbu $notch_left] [dbu $notch_bottom] [dbu $die_width] [dbu $die_height]]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] >= 0} {
    odb::dbObstruction_create $block $layer {*}$square
  }
}
set notch_corner [list [dbu $core_notch_left] [dbu $core_notch_bottom] [dbu $core_right] [dbu $core_top]]
odb::dbBlockage_create $block {*}$notch_corner

# ROWS AND BLOCKAGES
# Rows that end within the SRAM grids' 2 um halo above or below an SRAM go: the grid can't reach their rails
# there (PDN-0179), and the SRAMs' pin edges sit off the row grid. Beside an SRAM, rows end 5 um short of it:
# cells that abutted the turned nozzle table's pin edge broke NW.d, pSD.c and pSD.g against its own wells
# and touched its inner Metal1 (716 DRC markers and 157 LVS faults in r27). The other edges beside an SRAM
# lie under its 20 um halo.
cut_rows -halo_width_x 5 -halo_width_y 2.5

# Rows under the halos and the notch corner go too, so that neither the placer nor the grid's rail repair
# meets rows that no cell may use. Pieces shorter than a halo go as well: between two blockages such a stub
# can miss every TopMetal1 strap, and the grid's channel repair then stops (PDN-0179).
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach blocked $hard_blockages {
    if {[$blocked xMin] < [$box xMax] && [$box xMin] < [$blocked xMax] && [$blocked yMin] < [$box yMax] && [$box yMin] < [$blocked yMax]} {
      lappend cuts [list [$blocked xMin] [$blocked xMax]]
    }
  }
  if {![llength $cuts]} continue
  set site [$row getSite]
  set pitch [$site getWidth]
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$from > $start} { lappend pieces [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  if {$start < [$box xMax]} { lappend pieces [list $start [$box xMax]] }
  set name [$row getName]
  set origin [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece from to
    set from [expr {$origin + (($from - $origin + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($to - $from) / $pitch}]
    if {$to - $from < [dbu 20]} continue
    odb::dbRow_create $block ${name}_$index $site $from $y $orient HORIZONTAL $sites $pitch
    incr index
  }
}

save_stage floorplan
