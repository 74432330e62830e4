source flow/setup.tcl
read_db $::env(ECO1_START)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# START CELLS
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}
puts "ECO1 [dict size $start_cells] start cells"

# NETLIST EDITS
# The edits come from the cone copy. Removals go first, before the incremental global route starts: with a
# net destroyed under it, its update of the changed routes crashed (signal 11 in updateDirtyRoutes). The
# cells and connections follow once it has started, so that it sees every net they change.
proc eco_inst {master name} {
  global db block
  odb::dbInst_create $block [$db findMaster $master] $name
}
proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}
proc eco_connect {inst pin net} {
  global block
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}
proc eco_disconnect {inst pin} {
  global block
  [[$block findInst $inst] findITerm $pin] disconnect
}
proc eco_remove {inst} {
  global block
  odb::dbInst_destroy [$block findInst $inst]
}
proc eco_remove_net {net} {
  global block
  odb::dbNet_destroy [$block findNet $net]
}
set stream [open $::env(ECO1_EDITS) r]
set edits [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set removals [lsearch -all -inline -glob $edits {eco_remove*}]
set additions [lsearch -all -inline -not -glob $edits {eco_remove*}]
foreach edit $removals { eval $edit }
puts "ECO1 [llength $removals] removals, [llength $additions] additions"

# Fill comes out so that the new cells find room; it goes back in after the route.
remove_fillers
source flow/routing.tcl
global_route -start_incremental
foreach edit $additions { eval $edit }
global_connect

# A net that only lost a load is reconnected at its driver, so that the incremental global route takes it
# as changed too.
set stream [open $::env(ECO1_CHANGES) r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] ne "shortened"} continue
  set net [$block findNet [lindex $line 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
close $stream

set new_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
puts "ECO1 [llength $new_cells] new cells"

# FIRST PLACES
# Each new cell starts at the mean of the placed pins on its nets, in rounds, so that a cell between two new
# ones follows them.
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}}]
}
for {set round 0} {$round < 6} {incr round} {
  set unplaced 0
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![placed $neighbour]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      incr unplaced
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {$unplaced == 0} break
}
if {$unplaced > 0} { error "$unplaced new cells have no placed neighbour" }

# FANOUT TREES
# A new net over the kit's fanout of eight gets the placement stage's tree before the route. Synthesis leaves
# select and decode nets unbuffered (106 loads on one in the full cones of the registers that read the
# stale flag), though the patch point's cone has none over four.
source flow/fanout.tcl
set tree_index 0
foreach net [$block getNets] {
  if {![string match eco1_net_* [$net getName]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads <= 8} continue
  set created [build_fanout_tree $net eco1_fanout_$tree_index]
  puts "ECO1 fanout tree [$net getName]: $loads loads, $created buffers"
  incr tree_index
}
foreach inst [$block getInsts] {
  if {[string match eco1_fanout_* [$inst getName]]} { lappend new_cells $inst }
}

# LEGALISATION
# Every start cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {500 500}
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $start 1]} { incr moved }
}
if {$moved > 0} { error "$moved start cells moved in legalisation" }

# NEW REGISTER CLOCKS
# A new register takes the clock leaf of the nearest start register on the same clock, so that the tree
# gains only its own leaf wire. The netlist step leaves its clock pin unconnected until now.
set stream [open $::env(ECO1_CHANGES) r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] ne "clock"} continue
  set inst [$block findInst [lindex $line 1]]
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 1e30
  foreach name [lrange $line 2 end] {
    set peer [$block findInst $name]
    lassign [$peer getLocation] peer_x peer_y
    set span [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$span < $distance} {
      set distance $span
      set nearest $peer
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $leaf
  puts [format "ECO1 clock of %s from %s on %s, %.1f um away" [$inst getName] [$nearest getName] [$leaf getName] \
    [expr {$distance / 1000.0}]]
}
close $stream

# ROUTE
# The wires of every net on a new cell, of each rewired pin and of each net that lost a load go, and the
# incremental global route gives those nets new guides; the detailed router keeps every other wire.
set cleared [dict create]
set stream [open $::env(ECO1_CHANGES) r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "net"} { dict set cleared [lindex $line 1] 1 }
}
close $stream
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set cleared [$net getName] 1 }
  }
}
foreach name [dict keys $cleared] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO net $name missing" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO1 wires of [dict size $cleared] nets cleared"
# The new nets lie in the TAP's channel beside the east macro column, where the base's route leaves little
# room. Without -allow_congestion an update that meets overflow adds the nets through every overflowed cell
# and routes again for up to 30 rounds; with it the overflow that is left goes to the detailed router, as in
# the route stage.
global_route -end_incremental -allow_congestion -verbose

detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1
set unrouted {}
foreach name [dict keys $cleared] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { error "ECO nets without a route: $unrouted" }
puts "ECO1 [check_antennas] nets over the antenna ratio after the route"
check_antennas -report_file $report_dir/eco1_route_antennas.rpt

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage eco1_route
