source flow/setup.tcl
load_stage place
set ::scan_enable_free 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM inputs need about 1.05 ns of hold at the slow corner. Their clock pins leave the tree while it is
# built and hang afterwards on a net of their wrapper's clock path, through a buffer beside the pin, so that
# each SRAM is clocked ahead of its wrapper registers. The BIST clock pin shares the wrapper's clock and goes
# with the clock pin: left on the tree, ring memory 0's came to 0.647 ns of slew against the view's 0.595
# (r27).
set sram_clocks {}
set sram_sources [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set bist_pin [$inst findITerm A_BIST_CLK]
  if {[$bist_pin getNet] ne [$pin getNet]} { error "[$inst getName]: A_BIST_CLK is not on A_CLK's net" }
  lappend sram_clocks $inst
  dict set sram_sources $inst [$pin getNet]
  $pin disconnect
  $bist_pin disconnect
}

# HEAD CLOCK
# The tree builder crashes while it balances latency through the boundary cell and the pad that forward
# head_clk ("pad_head_clk has no output pin"). head_clk and its port copy go until the SDC is read again
# after the tree, and the head clock net gets its own buffers below.
delete_generated_clock [get_clocks {head_clk_port head_clk}]

# A new driver at a place, between a net and some of its loads.
proc hang_loads {loads net name x y} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_net]
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $leaf
  foreach load $loads {
    $load disconnect
    $load connect $leaf
  }
}

# CLOCK GATE DRIVERS
# The clock gate cell has the kit's weakest drive, and the first buffer of its subtree, where the builder put
# it, and the SRAM clock buffers loaded it with up to 3 ns at the slow corner. Each gate drives one buffer
# beside it, placed before the tree so that the tree builder builds and times the subtree from it.
set gate_index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  lassign [$inst getLocation] x y
  hang_loads $loads $net clock_gate_driver_$gate_index $x $y
  incr gate_index
}

# LINK PORT REGISTERS
# The registers on link port paths must be clocked within 0.5 ns of the mean over every link_clk register,
# which the FIFO array sets near 2.1 ns at the slow corner, and link_credit's output budget wants its
# register early. Their clock pins leave the tree while the builder runs: over the pad ring's L it put the
# root of their net in the middle of the core and reached them at 3.3 to 4.2 ns (r37), and the capture
# registers then needed 11 delay cells each on their inputs for hold. They get a tree of their own below,
# from the link_clk pad along the two link edges: the capture registers, the credit enable register and the
# credit gate, whose short subtree then follows the capture registers by a gate and a buffer.
set port_pins {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_core\.u_link_rx\.(capture_data|capture_valid|credit_clock_enable|u_credit_gate\.)} $name]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend port_pins $pin
}
set port_nets [lsort -unique [lmap pin $port_pins {$pin getNet}]]
if {[llength $port_pins] < 35 || [llength $port_nets] != 1} {
  error "link port registers: [llength $port_pins] clock pins on [llength $port_nets] nets"
}
foreach pin $port_pins { $pin disconnect }

# TREE
# The kit's fanout limit of 8 holds on the tree too: leaves in clusters of 8. The root is a corner pad 4 mm
# from the far sinks; with buffers every 100 um and buffers down to sg13g2_buf_2 the tree took 7 to 11 ns at
# the slow corner, so it uses buffers every 250 um.
# Its root buffer is sg13g2_buf_8 as well: the builder puts the root buffer at the top levels of each gate's
# subtree, which made 1,436 sg13g2_buf_16 on r45, and with sg13g2_buf_8 the pins behind the gates fell from
# 48 to 37 pF at the tree stage (r50).
# The builder merges touching obstructions and treats each as its bounding box, so the macros, their halos,
# the spine and the corridor made one box over every bank channel, and it put the channels' buffers on its
# edge, most in the ring channel (run record r26). The hard placement blockages are lifted while it runs, so
# that it sees each macro alone; the blockages hold no rows, so legalisation still keeps cells out of them.
# Global-route overflow after the tree fell from 6,053 to 4,064 on the r25 placement.
set lifted {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
puts "LIFTED [llength $lifted] blockages"
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 250 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -repair_clock_nets -apply_ndr none
foreach box $lifted { odb::dbBlockage_create $block {*}$box }

# LINK PORT TREE
# The port registers sit in groups along the two link edges: in the link band, at the west ends of the bank
# channels and beside the south pads. Each group of at most eight, within 250 um along its edge, gets a
# trunk buffer (sg13g2_buf_16) and a leaf buffer at its centre, and the trunk runs from a buffer beside the
# link_clk pad through the groups in order along each edge. Over the west macro column there are no rows, so
# the trunk crosses from one channel to the next in one wire. The balance below then delays the groups near
# the pad to the far ones, and the whole tree to the FIFO array's clock.
proc build_link_port_tree {pins} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {250 * $dbu}]
  set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
  set pad_pin [[$block findInst pad_link_clk] findITerm p2c]
  lassign [$pad_pin getAvgXY] found pad_x pad_y

  # registers by edge, with their distance from the pad along it
  set arms [dict create west {} south {}]
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    if {$y - $pad_y > $x - $pad_x} {
      dict lappend arms west [list [expr {$y - $pad_y}] $pin]
    } else {
      dict lappend arms south [list [expr {$x - $pad_x}] $pin]
    }
  }

  set root [odb::dbInst_create $block $buf16 link_port_clock]
  set root_net [odb::dbNet_create $block link_port_clock_net]
  $root setLocation $pad_x $pad_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [$pad_pin getNet]
  [$root findITerm X] connect $root_net

  dict for {arm entries} $arms {
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 0 $entries] {
      if {[llength $group] == 8 || ([llength $group] > 0 && [lindex $entry 0] - [lindex $group 0 0] > $span)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group

    set net $root_net
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign [[[lindex $entry 1] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set trunk [odb::dbInst_create $block $buf16 link_port_trunk_${arm}_$index]
      $trunk setLocation $x $y
      $trunk setPlacementStatus PLACED
      [$trunk findITerm A] connect $net
      set net [odb::dbNet_create $block link_port_trunk_${arm}_${index}_net]
      [$trunk findITerm X] connect $net
      hang_loads [lmap entry $group {lindex $entry 1}] $net link_port_leaf_${arm}_$index $x $y
      incr index
    }
    puts "LINK PORT TREE $arm: [llength $entries] registers in [llength $groups] groups"
  }
}
build_link_port_tree $port_pins

# HEAD CLOCK BUFFERS
# A clock net that the builder does not reach gets one buffer for each group of at most seven clock pins, by
# position, at the group's centre.
proc split_clock_net {net name {every_input 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {($every_input && [$iterm isInputSignal]) || [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  hang_in_groups $loads $net $name
}

# Loads as {x y iterm}, sorted by position and given a buffer for each seven at their centre.
proc hang_in_groups {loads net name} {
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 7} {
    set group [lrange $loads $first [expr {$first + 6}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    hang_loads [lmap load $group {lindex $load 2}] $net ${name}_[expr {$first / 7}] \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
}

# The head clock buffer drives the head registers in groups of at most seven, by position, and the
# boundary cell towards the pad.
foreach inst [$block getInsts] {
  if {[string match *u_head_clk_buf [$inst getName]]} { set head_clock_net [[$inst findITerm X] getNet] }
}
split_clock_net $head_clock_net head_clock

# CLOCK NETS BEHIND INVERTERS
# The tree builder stops at an inverter, so the negative-edge registers behind one, such as the boundary
# cells' update stages on the inverted tck, hung on a single sg13g2_inv_1 (36 clock pins, 2.19 ns of slew at
# the slow corner on the r28 tree). The inverter becomes an sg13g2_inv_4 and drives its clock pins in groups
# of seven, like the head clock; a second run of the tree builder in this session stops on its delay
# tables (CTS-0065).
set inverted_index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr clock_pins }
  }
  if {$clock_pins <= 8} continue
  puts "INVERTED CLOCK NET [$net getName]: $clock_pins clock pins"
  $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
  split_clock_net $net inverted_clock_$inverted_index
  incr inverted_index
}

# LONG CLOCK WIRES
# Sign-off holds clock-pin slew to 150 ps at the typical corner. On the r28 tree 332 of 7,845 clock pins
# were over it with placement parasitics, their registers a median 875 um from the buffer that drives them.
# Clock wires get a buffer every 300 um: on that tree 833 buffers in 310 nets left 7 pins over. The buffers
# go in here, before the SRAM taps and the link port balance are picked on the arrivals. With the 157 um
# lower bank channel the route of this tree had 92 global overflow and no router marker (r33); with the
# 121 um channel the same buffering had tripled the overflow (r29b).
# The link port registers' tree stays out: its clock must reach them within about 2.4 ns of the pad for
# link_credit's output delay, and with buffers every 300 um along the pad ring, and the balancing that
# followed, it reached 6.8 ns (link_credit -4.15 ns at the slow corner after the tree).
# Its buffer's input leaves the tree while the wires are buffered: the resizer stops on a net set
# dont_touch instead of passing it (RSZ-3006). The repair leaves out sg13g2_buf_16, as the tree builder
# does.
proc repair_long_clock_wires {} {
  set input [[[ord::get_db_block] findInst link_port_clock] findITerm A]
  set source [$input getNet]
  $input disconnect
  estimate_parasitics -placement
  set_dont_use [get_lib_cells sg13g2_buf_16]
  repair_clock_nets -max_wire_length 300
  unset_dont_use [get_lib_cells sg13g2_buf_16]
  $input connect $source
}
repair_long_clock_wires

# SRAM CLOCK TAPS
# Each SRAM hangs on the net of its wrapper's clock path whose arrival, plus the tap buffer's delay, comes
# closest to sram_lead (set below) before the mean slow-corner arrival at the wrapper's registers. The path is
# that of the register nearest the mean, and the first pick takes 0.35 ns for the buffer.
# The inputs need 1.05 ns of hold at the slow corner besides the hold uncertainty and derate, which a lead
# of 0.7 ns left to 274 delay cells on the banks' inputs on the 2.0 base's tree, and 1.1 ns to 51 (r50).
# It costs setup on the SRAM inputs: in func they kept 2.1 ns at that tree stage, and in mbist the seam
# store's A_MEN, which the BIST controller drives from afar, read -0.28 ns against -0.21 ns at 0.7 ns.
set sram_lead 1.1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
read_sdc constraints/phdp_repair.sdc
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -quiet {*/CLK */A_CLK */X */GCLK}] {
    dict set arrivals [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc net_arrival {net arrivals} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set driver_name [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
  if {![dict exists $arrivals $driver_name]} { return "" }
  return [dict get $arrivals $driver_name]
}

# Nets from a register's clock pin up to the SRAM's own clock net, through buffers only. A tap below any other
# clock gate would gate the SRAM with that gate's enable, so the path starts again above each gate, and a
# register whose path never reaches the source gives none.
proc clock_path {net source} {
  set path {}
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    lappend path $net
    if {$net eq $source} { return $path }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set path {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

# A clock gate's own output net is never a tap: the gate has the kit's weakest drive, and on the r28 tree
# the seam store's SRAM tap on it put 792 fF there, 5 ns of slew and 3.5 ns of delay at the slow corner,
# which made the worst hold misses (-3.26 ns) on the registers below. The gate's driver buffer serves
# instead.
proc gate_output {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]}]
}

proc pick_tap {path arrivals target} {
  set path [lsearch -all -inline -not [lmap net $path {expr {[gate_output $net] ? "" : $net}}] ""]
  set tap [lindex $path end]
  set best 1e9
  foreach net $path {
    set arrival [net_arrival $net $arrivals]
    if {$arrival eq ""} continue
    if {abs($arrival - $target) < $best} {
      set best [expr {abs($arrival - $target)}]
      set tap $net
    }
  }
  return $tap
}

estimate_parasitics -placement
set arrivals [clock_arrivals]
set sram_taps {}
set reach [expr {round(15 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst $sram_clocks {
  set name [string map {\\ ""} [$inst getName]]
  set prefix [string range $name 0 end-[string length u_macro]]
  set registers {}
  set sum 0.0
  foreach other [$block getInsts] {
    set clock_pin [$other findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set other_name [string map {\\ ""} [$other getName]]
    if {[string first $prefix $other_name] != 0 || ![dict exists $arrivals $other_name/CLK]} continue
    set arrival [dict get $arrivals $other_name/CLK]
    set sum [expr {$sum + $arrival}]
    lappend registers $arrival $clock_pin
  }
  set mean [expr {$sum / max([llength $registers] / 2, 1)}]
  set source [dict get $sram_sources $inst]
  set path [list $source]
  set miss 1e9
  foreach {arrival clock_pin} $registers {
    if {abs($arrival - $mean) >= $miss} continue
    set candidate [clock_path [$clock_pin getNet] $source]
    if {[llength $candidate] == 0} continue
    set miss [expr {abs($arrival - $mean)}]
    set path $candidate
  }
  set tap [pick_tap $path $arrivals [expr {$mean - $sram_lead - 0.35}]]
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
  if {abs($dx) > abs($dy)} {
    set x [expr {$x + ($dx > 0 ? $reach : -$reach)}]
  } else {
    set y [expr {$y + ($dy > 0 ? $reach : -$reach)}]
  }
  regsub -all {[^A-Za-z0-9]+} [string map {u_core. "" .u_macro ""} [$inst getName]] _ label
  hang_loads [list $pin [$inst findITerm A_BIST_CLK]] $tap sram_clock_$label $x $y
  lappend sram_taps $inst $path $mean
}

# The tap buffer's delay depends on its wire from the tap: each tap is picked once more with the delay
# measured.
estimate_parasitics -placement
set arrivals [clock_arrivals]
foreach {inst path mean} $sram_taps {
  set name [string map {\\ ""} [$inst getName]]
  set buffer [[[$inst findITerm A_CLK] getNet] getFirstOutput]
  set input [[$buffer getInst] findITerm A]
  set delay [expr {[dict get $arrivals $name/A_CLK] - [net_arrival [$input getNet] $arrivals]}]
  set tap [pick_tap $path $arrivals [expr {$mean - $sram_lead - $delay}]]
  $input disconnect
  $input connect $tap
}

# LINK PORT BALANCE
# The port tree's root is delayed towards the mean over every link_clk register, and the leaves near the pad
# to the latest leaf, within 0.2 ns.
source flow/link_port.tcl
balance_link_port 0.2 16 1

# UNIT GATE BALANCE
# The builder takes each unit gate as a sink and builds the tree behind it on its own, so the units came out
# up to 2 ns apart at the slow corner: the MBIST controller's registers at 4.1 ns against the bank collars'
# 6.2 ns, which put hold delay cells on the MBIST run flag and cost 1.44 ns of setup behind them, and the
# head serializer 1.15 ns before the dot ring that feeds it (r37). Each unit gate on core_clk whose
# registers' mean slow arrival lies more than 0.3 ns before the mean over every core_clk register gets a
# buffer in front of its driver, one a round. Lower gates belong to the unit gate above them.
proc unit_gate_of {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      if {[string match *u_cell [$inst getName]]} { return $inst }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc balance_unit_gates {window rounds} {
  set members [dict create]
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "core_clk"} continue
    set name [get_full_name $pin]
    lappend registers $name
    set gate [unit_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} { dict lappend members $gate $name }
  }
  set delays 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set all [mean [lmap name $registers {get_property [get_pins $name] arrival_max_rise}]]
    set inserted 0
    dict for {gate names} $members {
      set own [mean [lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
      if {$all - $own <= $window} continue
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set driver_input $iterm }
      }
      set input [get_pins [string map {\\ ""} [[$driver_input getInst] getName]]/A]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $input] -load_pins $input \
        -buffer_name unit_gate_delay -net_name unit_gate_delay_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr inserted
    }
    incr delays $inserted
    if {$inserted == 0} break
  }
  estimate_parasitics -placement
  set all [mean [lmap name $registers {get_property [get_pins $name] arrival_max_rise}]]
  dict for {gate names} $members {
    puts [format "UNIT GATE %-58s %5d registers, mean slow arrival %.3f ns (all %.3f)" [$gate getName] \
      [llength $names] [mean [lmap name $names {get_property [get_pins $name] arrival_max_rise}]] $all]
  }
  puts "UNIT GATE BALANCE $delays buffers"
}
balance_unit_gates 0.3 16

# SCAN PORT BALANCE
# A chain end can sit on a leaf below a lower gate that the unit balance does not reach: on r43 the tail of
# chain 6 came 1.59 ns before the mean over every core_clk register at sign-off, against 1.5 ns allowed.
source flow/scan_port.tcl
balance_scan_ports $build_dir/scan_chains.txt 0.9 16 1

# CLOCK NETS OVER EIGHT LOADS
# The builder roots a small subtree, such as a gate driver's with 9 to 16 registers, on one buffer that
# drives every leaf: seven such roots had 16 loads in r37, over the kit's limit of 8. Every clock net with
# more than eight loads gives them to buffers in groups of at most seven, like the head clock.
set split_index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads 0
  set clock_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr clock_loads }
  }
  if {$loads <= 8} continue
  if {$clock_loads == 0 && ![string match clkbuf_* [[$driver getInst] getName]]} continue
  puts "CLOCK NET [$net getName]: $loads loads"
  split_clock_net $net clock_split_$split_index 1
  incr split_index
}

# The tap buffers, head clock groups, port delays and split nets hang new clock nets, which get the same
# buffering.
repair_long_clock_wires

global_connect
detailed_placement -max_displacement {1500 1500}

# TIMING THROUGH THE TREE
estimate_parasitics -placement
report_timing_figures tree

report_checks -corner fast -path_delay min -group_path_count 2 -digits 3

# SRAM CLOCK LEAD
# Lead of each SRAM's clock over the mean slow-corner arrival at its wrapper's registers.
proc report_sram_clock_leads {} {
  set arrivals [dict create]
  foreach pin [get_pins -quiet {*/CLK */A_CLK}] {
    dict set arrivals [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set prefix [string range $name 0 end-[string length u_macro]]
    set sum 0.0
    set count 0
    dict for {pin_name arrival} $arrivals {
      if {[string first $prefix $pin_name] == 0 && ![string match */A_CLK $pin_name]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    set own [dict get $arrivals $name/A_CLK]
    puts [format "SRAM CLOCK %-58s %7.3f ns, %3d registers at %7.3f ns, lead %6.3f ns" $name $own $count \
      [expr {$sum / max($count, 1)}] [expr {$sum / max($count, 1) - $own}]]
  }
}
report_sram_clock_leads

# FAR CLOCK PINS
# The repairs can leave a clock branch long: on r51 a long-wire buffer drove a buffer that repair_design had
# put beside it and two lane registers 435 um away, whose clock pins read 218 ps of slew at the typical
# corner after routing (limit 150 ps), where placement's estimate gave under 140 ps at slow. After
# repair_design, clock pins farther than 350 um from their driver get buffers of their own at their
# centre, seven to a buffer (8 pins on 6 buffers on the 2.0 base's tree, r50).
proc hang_far_clock_pins {limit} {
  set block [ord::get_db_block]
  set span [expr {$limit * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set hung 0
  set index 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $span} { lappend far [list $x $y $iterm] }
    }
    if {[llength $far] == 0} continue
    hang_in_groups $far $net far_clock_$index
    incr index
    incr hung [llength $far]
  }
  puts "FAR CLOCK PINS $hung pins on the nets of $index drivers"
}

# REPAIR
# The MBIST run flag is free here, as in the ECO passes, so that the repair reaches the collars and macro
# inputs that it drives: held by the mission mode's case analysis, mbist setup read -2.69 ns at slow after
# this stage (r50).
unset_case_analysis [get_pins {u_core.u_mbist.run*/Q}]
repair_design -slew_margin 10 -cap_margin 10
hang_far_clock_pins 350
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {1500 1500}
optimize_mirroring_one_thread
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_timing_figures cts
report_sram_clock_leads
report_clock_skew
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3

save_stage cts_tree
