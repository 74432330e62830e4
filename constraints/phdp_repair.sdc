# HOLD INTO HEAD CLOCK REGISTERS
# Read by the flow's repair sessions only, after the mission-mode constraints. With the slow and fast corners
# loaded in one session, head_clk carries the slow corner's latency up to its divider at the fast corner as
# well, so hold into head_clk reads about 2.5 ns short there: +0.06 ns with both corners loaded against
# +2.57 ns with the fast corner alone at r45's head registers (r49), where the repair had put about 240
# delay cells, and -1.01 ns against +1.95 ns on the core reset's removal (r37). The tree stage repairs hold
# into head_clk in a session of the fast corner alone (flow/cts_hold.tcl), and sign-off times it one corner
# at a time.
set_false_path -hold -to [get_clocks head_clk]

# HEAD OUTPUT HOLD
# The same latency mix-up makes the head outputs' hold at the fast corner read about 5 ns short (-5.39 ns on
# the tree stage's database, where sign-off reads +0.08 ns). The ECO stage mends these outputs on the slow
# corner's figures instead.
set_false_path -hold -to [get_ports {head_data[*] head_fire[*]}]
