set floorplan_candidate [expr {[info exists ::env(FLOORPLAN_CANDIDATE)] ? $::env(FLOORPLAN_CANDIDATE) : "block"}]

# MACRO QUERY
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc one_macro {master_name pattern} {
  set found [macros_of $master_name $pattern]
  if {[llength $found] != 1} { error "expected one $master_name matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

set banks [macros_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
set rings [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist *ring*]
set seam [one_macro RM_IHPSG13_1P_512x64_c2_bm_bist *seam*]
set mask [one_macro RM_IHPSG13_1P_512x64_c2_bm_bist *mask*]
set nozzle [one_macro RM_IHPSG13_1P_256x48_c2_bm_bist *]
if {[llength $banks] != 6 || [llength $rings] != 3} {
  error "expected six error banks and three ring memories, found [llength $banks] and [llength $rings]"
}

# SIZES
set bank_width 784.48
set bank_height 626.7
set small_height 191.34
set nozzle_width 596.48
set nozzle_height 118.78
set halo 20.0
set channel 120.0
set lower_channel 160.0

# The signal pins lie on the south edge of every SRAM in R0, so the orientation follows from the side the
# pins must face.
array set facing {south R0 north MX east R90 west R270}

set row_height 3.78
set site_width 0.48
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# Macros sit on the site grid, which lies on the manufacturing grid, so that rows end cleanly at them.
# The pin edge then moves back to just inside a global-route cell boundary: the router's cells are 7.2 um
# squares from the die origin (15 tracks of 0.48 um), and a cell that holds an SRAM's pins but lies mostly
# over the SRAM has almost no capacity, so the pins overflow there. With the edge 0.48 um inside the
# boundary, the pins' cell lies almost wholly in the channel. The move is at most one cell, away from the
# pins.
set gcell 7.2
set pin_inset 0.48
proc place_sram {name side x y} {
  global facing site_width row_height core_x0 core_y0 gcell pin_inset
  set x [expr {$core_x0 + $site_width * floor(($x - $core_x0) / $site_width + 1e-6)}]
  set y [expr {$core_y0 + $row_height * floor(($y - $core_y0) / $row_height + 1e-6)}]
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $facing($side)
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  if {$side in {east west}} { lassign [list $height $width] width height }
  switch $side {
    south { set y [expr {$gcell * floor(($y + $pin_inset) / $gcell) - $pin_inset}] }
    north { set y [expr {$gcell * floor(($y + $height - $pin_inset) / $gcell) + $pin_inset - $height}] }
    west { set x [expr {$gcell * floor(($x + $pin_inset) / $gcell) - $pin_inset}] }
    east { set x [expr {$gcell * floor(($x + $width - $pin_inset) / $gcell) + $pin_inset - $width}] }
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-45s %-5s pins %-5s at %9.2f %9.2f" $name $facing($side) $side $x $y]
  return [list $x $y]
}

# CANDIDATE COLUMNS
# Two unrotated columns either side of a spine, as first planned, with the west column flush under the top
# of the core and the link band below it. The east column holds one ring memory only, since three banks and
# two small memories overrun the notch; the other two ring memories stand in the spine, and the nozzle table
# in the link band, where no stretch of the spine between channel mouths is tall enough.
proc place_columns {} {
  global banks rings seam mask nozzle bank_width bank_height small_height nozzle_width nozzle_height
  global halo channel core_x0 core_y0 core_y1 core_notch_bottom
  set spine 260.0
  set west [expr {$core_x0 + $halo}]
  set east [expr {$west + $bank_width + $spine}]
  set base [expr {$core_y1 - $halo - 3 * $bank_height - 2 * $small_height - 2 * $channel - 2 * $halo}]
  puts [format "LINK BAND %.1f um tall" [expr {$base - $core_y0}]]

  set y $base
  place_sram $mask south $west $y
  set y [expr {$y + $small_height + $halo}]
  place_sram $seam north $west $y
  set y [expr {$y + $small_height + $channel}]
  place_sram [lindex $banks 0] south $west $y
  set y [expr {$y + $bank_height + $halo}]
  place_sram [lindex $banks 1] north $west $y
  set y [expr {$y + $bank_height + $channel}]
  place_sram [lindex $banks 2] south $west $y
  if {$y + $bank_height + $halo > $core_y1} { error "west column overruns the core" }

  set y $base
  place_sram [lindex $rings 0] north $east $y
  set y [expr {$y + $small_height + $channel}]
  place_sram [lindex $banks 3] south $east $y
  set lower_mouth_top $y
  set y [expr {$y + $bank_height + $halo}]
  place_sram [lindex $banks 4] north $east $y
  set y [expr {$y + $bank_height + $channel}]
  set upper_mouth_top $y
  place_sram [lindex $banks 5] south $east $y
  if {$y + $bank_height + $halo > $core_notch_bottom} { error "east column overruns the notch" }

  set spine_x [expr {$east - $halo - $small_height}]
  place_sram [lindex $rings 1] west $spine_x [expr {$lower_mouth_top + $halo}]
  place_sram [lindex $rings 2] west $spine_x [expr {$upper_mouth_top + $halo}]
  if {$upper_mouth_top + 2 * $halo + $bank_width > $core_y1} { error "spine overruns the core" }

  place_sram $nozzle south [expr {$east - $spine / 2}] [expr {$base - $halo - $nozzle_height}]
}

# CANDIDATE BLOCK
# The six banks as a block of two by three in the north, paired across channels. Below it the seam and mask
# memories face the lowest banks across a channel, and two ring memories face the link band. The third ring
# memory lies in the east of the link band facing them across a channel, so that the dot ring that writes all
# three sits between them. The two columns stand either side of the routing spine, with a routing corridor
# west of them, and the strip east of the block stays open for the vertical routes up to the upper channel,
# with the nozzle table at its head under the notch.
proc place_block {} {
  global banks rings seam mask nozzle bank_width bank_height small_height nozzle_width nozzle_height
  global halo channel lower_channel core_x0 core_y0 core_x1 core_y1 core_notch_bottom spine_width west_corridor
  set west [expr {$core_x0 + $west_corridor}]
  set east [expr {$west + $bank_width + $spine_width}]

  # The top row stands on the core's edge, which needs no halo. The 20 um so gained, and 20 um of the link
  # band, widen the lower bank channel: at 120 um, where it meets the spine, every global-route row of it
  # was 2 to 5 tracks over (r31, 1,136 overflow in all), and the route fell to 18 overflow at 160 um (r32).
  set top [expr {$core_y1 - $bank_height}]
  set middle [expr {$top - $channel - $bank_height}]
  set bottom [expr {$middle - $halo - $bank_height}]
  set upper_small [expr {$bottom - $lower_channel - $small_height}]
  set lower_small [expr {$upper_small - $halo - $small_height}]
  foreach column [list $west $east] first {0 3} {
    place_sram [lindex $banks [expr {$first + 2}]] south $column $top
    place_sram [lindex $banks [expr {$first + 1}]] north $column $middle
    set edges($first) [place_sram [lindex $banks $first] south $column $bottom]
  }
  place_sram $seam north $west $upper_small
  place_sram [lindex $rings 0] south $west $lower_small
  puts [format "LINK BAND %.1f um tall" [expr {$lower_small - $core_y0}]]
  place_sram $mask north $east $upper_small
  place_sram [lindex $rings 1] south $east $lower_small

  set ring_channel [expr {$lower_small - $core_y0 - $halo - $small_height}]
  if {$ring_channel < 2 * $halo} { error "link band leaves a [format %.1f $ring_channel] um channel at the third ring memory" }
  place_sram [lindex $rings 2] north [expr {$core_x1 - $halo - $bank_width}] [expr {$core_y0 + $halo}]
  set y [expr {$core_notch_bottom - $halo - $nozzle_width}]
  place_sram $nozzle west [expr {$core_x1 - $halo - $nozzle_height}] $y
  if {$y < $lower_small + $small_height} { error "nozzle table overruns the strip" }

  # SPINE
  set spine [list [dbu [expr {[lindex $edges(0) 0] + $bank_width}]] [dbu $lower_small] [dbu [lindex $edges(3) 0]] [dbu $core_y1]]
  odb::dbBlockage_create [ord::get_db_block] {*}$spine
  odb::dbBlockage_create [ord::get_db_block] [dbu $core_x0] [dbu $lower_small] [dbu [lindex $edges(0) 0]] [dbu $core_y1]
  puts [format "SPINE %.1f um wide from %.1f to %.1f" $spine_width $lower_small $core_y1]
}

if {$floorplan_candidate ni {columns block}} { error "FLOORPLAN_CANDIDATE is columns or block" }
place_$floorplan_candidate

# HALOS
# Every edge without pins keeps a 20 um halo as a hard placement blockage; the pin edge opens onto its
# channel, which stays placeable.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list [expr {[$pin yMin] - [$box yMin]}] south [expr {[$box yMax] - [$pin yMax]}] north \
                     [expr {[$pin xMin] - [$box xMin]}] west [expr {[$box xMax] - [$pin xMax]}] east]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
}

foreach name [concat $banks $rings $seam $mask $nozzle] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set side [pin_side $inst]
  set reach [dbu $halo]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set strips [dict create \
    south [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] $y0] \
    north [list [expr {$x0 - $reach}] $y1 [expr {$x1 + $reach}] [expr {$y1 + $reach}]] \
    west [list [expr {$x0 - $reach}] $y0 $x0 $y1] \
    east [list $x1 $y0 [expr {$x1 + $reach}] $y1]]
  dict for {edge strip} $strips {
    if {$edge ne $side} { odb::dbBlockage_create [ord::get_db_block] {*}$strip }
  }
}
