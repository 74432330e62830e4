source flow/setup.tcl
# Each pass repairs the database before it on that database's extracted parasitics, and routes only what
# it touched.
set source_stage $::env(ECO_SOURCE)
set target_stage $::env(ECO_TARGET)
load_stage $source_stage
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_dont_use [get_lib_cells $dont_use_cells]
set report_dir $build_dir/reports
set block [ord::get_db_block]

# PARASITICS
# Each corner reads its own extraction (see flow/extract.tcl). Placement estimates under the extraction,
# for the nets that the repair makes, stop the first buffer insertion with EST-0104 (inconsistent
# parasitics state), so the new nets go without parasitics.
foreach corner {slow fast} { read_spef -corner $corner $build_dir/${source_stage}_$corner.spef }
report_timing_figures ${target_stage}_start
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3

# The timer's own fanout count crashes in this session (CheckFanouts), so loads are counted on the database,
# diodes aside, against the kit's limit of eight.
proc report_classes {label} {
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" \
          && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
    }
    if {$loads > 8} { incr fanout }
  }
  puts [format "ECO CLASSES %s slew %d capacitance %d fanout %d" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $fanout]
}
report_classes ${target_stage}_start

# REPAIR
# Fill comes out so that repair can place its cells. Cells that were there stay locked while the new ones are
# legalised, and only the nets of new, resized or moved cells are routed again (ROUTE below).
remove_fillers
# Diodes count as cells here, so that a net that gains one is routed again with it. Its old wire kept the
# segment that broke the rule, and the router joined the diode from a higher metal (four nets over the
# ratio through r44's last three passes).
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

source flow/routing.tcl
global_route -start_incremental

# ANTENNAS
# Diodes for the nets that the source route leaves over the antenna ratio. Each diode sits at the gate that
# it guards and is routed with the repair's cells below. Diodes placed after the route under its wires cost
# the router a second convergence (18,344 markers on r36's first pass, 142 left after nine rounds).
set antenna_nets [check_antennas]
puts "ECO $target_stage: $antenna_nets nets over the antenna ratio on the source route"
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
}

# HEAD OUTPUT HOLD
# The print head samples head_data and head_fire on the forwarded head_clk, and each output must change
# after that clock's edge at its pad. This session loads both corners, so the divided clock carries the slow
# latency at the fast corner too and the fast hold figures of these outputs read several nanoseconds short
# where sign-off, one corner at a time, reads half a nanosecond. Each output whose slow hold slack is under
# 0.3 ns gets delay cells in front of its pad, one at a time, until it is over; they have 8.7 ns of setup
# slack (r27).
proc slow_hold_slack {port} {
  set ends [find_timing_paths -path_delay min -to $port -corner slow]
  if {[llength $ends] == 0} { error "no hold path to [get_full_name $port]" }
  return [get_property [lindex $ends 0] slack]
}
set head_delays 0
foreach port [get_ports {head_data[*] head_fire[*]}] {
  set pad_pin [get_pins [string map {[ _ ] ""} pad_[get_full_name $port]]/c2p]
  for {set round 0} {$round < 6 && [slow_hold_slack $port] < 0.3} {incr round} {
    set net [get_nets -of_objects $pad_pin]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [concat $pad_pin [net_diodes $net]] \
      -buffer_name head_hold -net_name head_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr head_delays
  }
  puts [format "HEAD HOLD %-14s slow hold slack %.3f ns" [get_full_name $port] [slow_hold_slack $port]]
}
puts "HEAD HOLD $head_delays delay cells"

# LINK PORT BALANCE
# The tree stage balances the link port registers on estimated wires, and on r36's route the leaves spread
# over 0.65 ns, the nearest to the link_clk pad the latest. On the extracted route, each leaf net whose mean
# slow arrival lies 0.15 ns or more before the latest leaf's gets a buffer in front of its driver. Note that
# sign-off measures these registers against the mean over every link_clk register, which the FIFO array
# sets well before them, so evening them out among themselves does not meet its limit (r37).
source flow/link_port.tcl
balance_link_port 0.15 8 0

# SCAN PORT BALANCE
# The chain ends that the tree stage left early are moved later on the extracted route. Sign-off read the
# tail of chain 6 on r43 1.59 ns before the mean, where this stage's own timing read 1.64 ns.
source flow/scan_port.tcl
balance_scan_ports $build_dir/scan_chains.txt 1.1 8 0

# REPAIR CONSTRAINTS
# The flow's repair exceptions come in here, after the head outputs' own pass above, which they would hide.
read_sdc constraints/phdp_repair.sdc
# This session's repair also takes in the paths that only the test modes time, with these additions to the
# mission mode's constraints, for the repair only:
# - MBIST runs at the mission clock; its run flag is free here, so that setup repair reaches the collars and
#   macro inputs that it drives (mbist slow setup -3.67 ns in r27).
unset_case_analysis [get_pins {u_core.u_mbist.run*/Q}]
# - The tester shifts the core_clk chains in on link_data[0] to [7] at core_clk's edge (scan_shift hold
#   -5.70 ns at the chain heads in r27). Only hold is added; the link_clk logic's hold from these pins
#   stays cut as in mission mode.
set scan_inputs {}
for {set bit 0} {$bit < 8} {incr bit} { lappend scan_inputs [get_ports "link_data\[$bit\]"] }
set_input_delay -clock core_clk -min 0.0 -add_delay $scan_inputs
#   The same pins reach the chain heads as link_clk inputs bounded by link_clk's period, a path that only
#   scan uses, and which scan_shift times at 50 ns: without this cut, hold repair could not add the delay
#   that the chain heads need (-5.35 ns left on r27's route).
set_false_path -setup -from $scan_inputs -to [get_clocks core_clk]
# - Under EXTEST the tester drives the link pins from tck's falling edge into the boundary capture stages,
#   as the boundary-scan mode times them; the link logic's hold from tck is cut, as those pins reach it only
#   across clocks.
set_input_delay -clock tck -clock_fall -min 0.0 -add_delay [get_ports {link_data[*] link_valid}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks link_clk]
# - The head outputs' hold is mended above, and the repair constraints leave it out of the repair.

# TIMING AND ELECTRICAL REPAIR
# On extracted parasitics, repair_design mends the slew, capacitance and fanout that placement estimates
# missed (603, 229 and 14 pins over in r27).
# Buffer removal stays off: it merges nets that the incremental global route does not know yet, and stops it
# (GRT-0013 on the r28 route).
# The last passes add no net: a new net has no parasitics until the next extraction, so the cell that drives
# it is sized for a wire that nobody has seen. r40's last pass strung sg13g2_buf_1 and buf_2 cells on routes
# of 0.3 to 0.55 pF (setup -1.25 ns and 23 slew misses at sign-off, on nets that the flow saw without
# wires). These passes only resize and swap cells, and mend hold with delay cells at the sink.
set finishing [expr {[info exists ::env(ECO_FINISH)] && $::env(ECO_FINISH) eq "1"}]
if {!$finishing} {
  repair_design -slew_margin 10 -cap_margin 10
}

# NETS OVER THE LIMITS
# repair_design passes over some nets in every pass. Most run from a weak gate in one channel across the
# seam store and ring memory 0 to the link band, 430 to 480 um with no row to buffer in between (4.05 ns of
# slew from an o21ai_1 on the r38a trial). Each net still over the slew or capacitance limit gets an
# sg13g2_buf_8 at its driver's pin, which then drives the wire. The pads' outside pins and the bond pads are
# left out, since their board load is sign-off's. A pad's core-side pin is not: test_mode's input pad drives
# its net across the core, 1.243 ns of slew at p2c against 1.2 ns at sign-off on r43. The slew limit is taken 15% tighter here, since sign-off's slow extraction read
# up to 1.6 times this session's slew on the same nets (fanout_tree_4_0/A 4.30 ns against 2.74 ns, r38).
# A net that an sg13g2_buf_8 or buf_16 already drives gains nothing from another; with the capacitance
# limit taken tighter as well, the first pass of r39 buffered 511 nets, most of them already so driven.
set_max_transition 2.13 [current_design]
set violators $report_dir/${target_stage}_violators.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $violators
set stream [open $violators r]
set drivers [dict create]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name]} continue
  if {[string match pad_*/pad $name] || [string match IO_BOND_* $name]} continue
  # A bus pin's brackets must reach get_pins escaped once: up to r41 every bus pin was passed over here,
  # the SRAMs' inputs and outputs among them (0.66 ns slew against 0.595, 92 fF against 64).
  set escaped [string map {[ \[ ] \]} $name]
  if {[llength [get_ports -quiet $escaped]] > 0} continue
  set pin [get_pins -quiet $escaped]
  if {[llength $pin] == 0} { error "$violators: no pin $name" }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  dict set drivers [get_full_name $driver] [get_full_name $net]
}
close $stream
# A finishing pass gives the driver a stronger cell of its own kind instead: sg13g2_buf_8 or inv_8 for a
# buffer or inverter, the largest size of any other cell.
proc stronger_cell {cell_name} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $cell_name - stem size]} { return "" }
  set sizes [expr {[regexp {^sg13g2_(buf|inv)_$} $stem] ? {2 4 8} : {2 4 8 16}}]
  set stronger ""
  foreach bigger $sizes {
    if {$bigger <= $size || "$stem$bigger" in $::dont_use_cells} continue
    if {[llength [get_lib_cells -quiet $stem$bigger]] > 0} { set stronger $stem$bigger }
  }
  return $stronger
}

set buffered 0
set resized 0
dict for {driver_name net_name} $drivers {
  set driver_cell [get_property [get_cells -of_objects [get_pins $driver_name]] ref_name]
  if {$finishing} {
    set stronger [stronger_cell $driver_cell]
    if {$stronger eq ""} continue
    replace_cell [get_cells -of_objects [get_pins $driver_name]] $stronger
    incr resized
    continue
  }
  if {$driver_cell in {sg13g2_buf_8 sg13g2_buf_16}} continue
  set net [get_nets $net_name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength [lsearch -all -glob [lmap pin $loads {get_full_name $pin}] */CLK]] > 0} continue
  lassign [[sta::sta_to_db_pin [get_pins $driver_name]] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -buffer_name long_net \
    -net_name long_net_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr buffered
}
puts "ECO $target_stage: $resized drivers of nets over the limits resized"
puts "ECO $target_stage: $buffered nets over the limits buffered at their drivers"

set setup_moves [expr {$finishing ? {-skip_buffering -skip_gate_cloning} : {}}]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal {*}$setup_moves
repair_timing -hold -hold_margin 0.05
report_timing_figures repaired

# LAST HOLD MISSES
# repair_timing stops on some hold endpoints (RSZ-0064): on r27's route it left the chain heads' scan inputs
# at -1.9 ns after six buffers. Each endpoint still under 0 at either corner gets a delay cell in front of
# its pin, one a round, where its setup slack leaves room for one.
proc mend_hold {corner rounds} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The path ends go stale once the netlist changes, so the pins are taken first.
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max 0.0] {
      lappend pins [get_full_name [get_property $path_end endpoint]]
    }
    set inserted 0
    foreach name [lsort -unique $pins] {
      # output ports are left to the pass above
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} continue
      if {[get_property $pin slack_max] < 1.2} {
        puts [format "HOLD MEND %s skipped %s: hold %.3f ns, setup %.3f ns" $corner $name \
                [get_property $pin slack_min] [get_property $pin slack_max]]
        continue
      }
      # The database's names escape the brackets that the timer's names carry, so the instance comes
      # from the timer: looked up by the timer's name it was not found for any register of a bus.
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_mend -net_name hold_mend_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr inserted
    }
    incr count $inserted
    puts "HOLD MEND $corner round $round: [llength [lsort -unique $pins]] endpoints under 0, $inserted delay cells"
    if {$inserted == 0} break
  }
  puts "HOLD MEND $corner: $count delay cells"
}
mend_hold slow 10
mend_hold fast 10
report_timing_figures mended

report_classes repaired

set unchanged {}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement -max_displacement {1500 1500}
foreach inst $unchanged { $inst setPlacementStatus PLACED }

# ROUTE
# The wires of every net on a new, resized or moved cell go, and the incremental global route gives those
# nets new guides; the detailed router keeps every other wire.
set cleared [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $cleared [$net getName]]} continue
    dict set cleared [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "ECO $target_stage: [llength $touched] new or changed cells, wires of [dict size $cleared] nets cleared"
# The overflow is in the log: -end_incremental writes its congestion report under a garbled name.
global_route -end_incremental -verbose

set rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 20}]
if {[llength $touched] > 0} {
  detailed_route -output_drc $report_dir/${target_stage}_drc.rpt -droute_end_iter $rounds -save_guide_updates -verbose 1
}

puts "ECO $target_stage: [check_antennas] nets over the antenna ratio after the route"
check_antennas -report_file $report_dir/${target_stage}_antennas.rpt

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
save_stage $target_stage
