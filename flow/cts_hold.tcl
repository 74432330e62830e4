source flow/setup.tcl
load_stage cts_tree
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]

# HOLD AT THE FAST CORNER ALONE
# With both corners loaded, head_clk carries the slow corner's latency up to its divider at the fast corner
# too, and its registers' hold read about 2.5 ns short there (run record r49), so the tree stage's repair
# leaves hold into head_clk out. This session loads the fast corner alone, as sign-off times it, and repairs
# what is left. The head outputs stay with the ECO stage, which mends them on the slow corner's figures.
if {$corners ne "fast"} { error "the hold session needs VIEW_CORNER=fast, not $corners" }
set_false_path -hold -to [get_ports {head_data[*] head_fire[*]}]
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -format end -digits 3
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {1500 1500}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay min -group_path_count 3 -format end -digits 3

save_stage cts
