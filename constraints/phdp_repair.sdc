# CORE RESET INTO HEAD CLOCK REGISTERS
# Read by the flow's repair sessions only, after the mission-mode constraints. With the slow and fast corners
# loaded in one session, head_clk carries the slow corner's latency up to its divider at the fast corner as
# well, so the removal checks from the core reset into the head_clk registers read about 3 ns short there
# (-1.01 ns against +1.95 ns with the fast corner alone, on r37's tree). Hold repair then delayed the whole
# core reset tree for these phantom misses, and the delay cells cost 2.14 ns of recovery at the slow corner
# (r37). The reset's removal into head_clk is left to sign-off, which times one corner at a time. Data and
# clock-gating paths into head_clk stay in the repair: cut too, the head gate's enable missed hold by
# 0.73 ns at sign-off (r38).
set_false_path -hold -from [get_pins u_core.u_core_reset.stages*/CLK] -to [get_clocks head_clk]

# HEAD OUTPUT HOLD
# The same latency mix-up makes the head outputs' hold at the fast corner read about 5 ns short (-5.39 ns on
# the tree stage's database, where sign-off reads +0.08 ns). The ECO stage mends these outputs on the slow
# corner's figures instead.
set_false_path -hold -to [get_ports {head_data[*] head_fire[*]}]
