source flow/setup.tcl
source flow/antenna_rounds.tcl
source flow/loads.tcl
set source_stage $::env(ELECTRICAL_SOURCE)
set target_stage $::env(ELECTRICAL_TARGET)
if {$corners ne "slow"} { error "the electrical session reads the slow corner alone, not $corners" }
load_stage $source_stage
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set block [ord::get_db_block]
set report_dir $build_dir/reports
source flow/routing.tcl


# ROUNDS
# Every route moves wires beside the ones it lays, so loads and slews are read again after each. A round
# reads the slow corner's scaled extraction of the layout as it stands: the source stage's at first, then
# one that a session of its own writes from this session's database (flow/extract.tcl), since extraction
# drops the router's patches from the database that it runs on. It puts delay cells before the endpoints
# under 0.03 ns of hold slack with 1 ns of setup to spare, as the slow hold stage does, and buffers the nets
# over the slew limits or over 90% of their load limit, as the slew stage does (flow/loads.tcl), and routes
# what it added. The stage ends at the first reading that finds nothing to mend, so that no route follows
# the last reading. If the last reading that ELECTRICAL_ROUNDS allows (6 unless set) still finds some, they
# are printed as misses and the layout is saved as it stands, for the own electrical check and sign-off to
# report.
set setup_min 1.0
set max_rounds [expr {[info exists ::env(ELECTRICAL_ROUNDS)] ? $::env(ELECTRICAL_ROUNDS) : 6}]
set fillers_removed 0
set spef $build_dir/${source_stage}_slow.spef
for {set round 1} {1} {incr round} {
  read_spef $spef
  puts [format "ELECTRICAL round %d reads %s: setup wns %.3f hold wns %.3f ns" $round $spef [worst_setup] [worst_hold]]
  set nets [nets_over_limits]
  set hold_pins [hold_endpoints "ELECTRICAL hold" $setup_min]
  puts "ELECTRICAL round $round: [llength $nets] nets over a slew or load limit, [llength $hold_pins] endpoints short of hold"
  if {[llength $nets] == 0 && [llength $hold_pins] == 0} break
  if {$round == $max_rounds} {
    foreach name $nets { puts "ELECTRICAL miss: net $name over a slew or load limit after $max_rounds readings" }
    foreach pin $hold_pins { puts "ELECTRICAL miss: [get_full_name $pin] short of hold after $max_rounds readings" }
    break
  }
  if {!$fillers_removed} {
    remove_fillers
    set fillers_removed 1
  }
  global_route -start_incremental
  set before [instance_names]
  set delays [hold_delay_cells "ELECTRICAL hold" $setup_min electrical_hold]
  set buffered [buffer_nets $nets electrical_buffer]
  puts [format "ELECTRICAL round %d: %d delay cells, %d nets buffered, setup wns %.3f hold wns %.3f ns" \
    $round $delays $buffered [worst_setup] [worst_hold]]
  place_and_route_new ELECTRICAL $before ${target_stage}_$round
  # The extraction session reads this round's database.
  save_stage ${target_stage}_$round
  set nominal $build_dir/${target_stage}_$round.spef
  exec env -u VIEW_CORNER EXTRACT_STAGE=${target_stage}_$round EXTRACT_SPEF=$nominal \
    openroad -no_init -exit -threads $thread_count flow/extract.tcl >& $build_dir/logs/extract_${target_stage}_$round.log
  set spef [file rootname $nominal]_slow.spef
}
puts [format "ELECTRICAL %d readings, setup wns %.3f hold wns %.3f ns" $round [worst_setup] [worst_hold]]

# FILL
if {$fillers_removed} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
save_stage $target_stage
