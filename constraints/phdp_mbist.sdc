# CORE CLOCK
create_clock -name core_clk -period 11.7647 [get_ports core_clk]

# HEAD CLOCK
# head_clk starts at the kept buffer after the divide-by-two register: a generated clock on the register's
# own output stops the clock tree builder.
create_generated_clock -name head_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_backend.u_head_serializer.u_head_clk_buf/X]

# The forwarded copy at the pad is the reference for the head outputs, which the print head samples with it.
create_generated_clock -name head_clk_port -source [get_pins u_core.u_backend.u_head_serializer.u_head_clk_buf/X] \
  -master_clock head_clk -divide_by 1 [get_ports head_clk]

# LINK CLOCK
create_clock -name link_clk -period 10.0 [get_ports link_clk]

# TEST CLOCK
create_clock -name tck -period 100.0 [get_ports tck]

# PROPAGATED CLOCKS
# Once the tree is built (clock_tree_built, set by the flow after the tree and by sign-off), every clock is
# timed through it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# MBIST is entered through the TAP with the scan and test controls at 0, as in mission mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The TAP's EXTEST register is 0 outside EXTEST, so the boundary cells pass the core to the pads.
set_case_analysis 0 [get_pins {u_tap.extest_selected*/Q}]

# MBIST runs from the TAP's MBIST instruction with the core at speed, so its run register is left free and
# the collars and the SRAMs' BIST ports are timed at 85 MHz.

# FANOUT
# The kit's limit of eight loads a net, which the flow's repair holds every net to.
set_max_fanout 8 [current_design]

# PAD EDGES AND LOADS
set_input_transition 1.0 [all_inputs]
# A board load of 5 pF on every output, beyond the pads' own Liberty limits but inside their tables.
set_load 5.0 [all_outputs]

# LINK INTERFACE
set link_inputs [get_ports {link_data[*] link_valid}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

# The link partner samples the credit on its next link_clk edge and needs 2 ns of setup there.
set_output_delay -clock link_clk -max 2.0 [get_ports link_credit]
set_output_delay -clock link_clk -min 0.0 [get_ports link_credit]

# SCAN INPUTS
# The kit's scan flops check setup at SCD whatever SCE holds, so the core_clk chain heads' scan inputs are
# timed in this mode although scan_en is 0 and they are never sampled. Scan shift needs delay cells after
# link_data[7:0] for its hold at these inputs, which put the path some 6 ns past the link crossing's bound
# (-7.41 ns in r35's sign-off). They are bounded instead by the period of scan shift, the one mode that
# uses them. Each scan-in buffer drives its chain head alone.
set scan_in_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_in_buffers [get_pins "u_core.u_scan_in_$chain.u_cell/X"]
}
# link pins into the core_clk chain heads' scan inputs, bounded by the scan shift period
set_max_delay 50.0 -ignore_clock_latency -through $scan_in_buffers

# HEAD INTERFACE
set head_outputs [get_ports {head_data[*] head_fire[*]}]
set_output_delay -clock head_clk_port -max 10.0 $head_outputs
set_output_delay -clock head_clk_port -min 0.0 $head_outputs

# TAP INTERFACE
# The tester drives tms and tdi and samples tdo within 20 ns of its tck edge, a fifth of the period.
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 20.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS
# rst_n and trst_n are asserted asynchronously and released through synchronisers; enc_pulse comes from the
# encoder unrelated to any clock and enters a synchroniser. Each is bounded to one core_clk period so that
# the synchroniser sees a new value within a cycle; hold has no meaning for them.
# reset and encoder pulse, bounded by core_clk
set_max_delay 11.7647 -ignore_clock_latency -from [get_ports {rst_n enc_pulse}]
# reset and encoder pulse, no hold check
set_false_path -hold -from [get_ports {rst_n enc_pulse}]

# TAP reset, bounded by core_clk
set_max_delay 11.7647 -ignore_clock_latency -from [get_ports trst_n]
# TAP reset, no hold check
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# core_clk, link_clk and tck are asynchronous; every crossing goes through a synchroniser, a handshake or
# the boundary register's capture stages, which sample the pins and the core's outputs on tck. Each is
# bounded by the shorter period of its two clocks so that data is stable before it is sampled, and its hold
# check is cut.
# link FIFO into the core, bounded by link_clk
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# link FIFO into the core, no hold check
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# core back to the link, bounded by link_clk
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# core back to the link, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# TAP requests into the core, bounded by core_clk
set_max_delay 11.7647 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# TAP requests into the core, no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core status and boundary capture on tck, bounded by core_clk
set_max_delay 11.7647 -ignore_clock_latency -from [get_clocks {core_clk head_clk}] -to [get_clocks tck]
# core status and boundary capture on tck, no hold check
set_false_path -hold -from [get_clocks {core_clk head_clk}] -to [get_clocks tck]

# link pins into the boundary capture, bounded by link_clk
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks tck]
# link pins into the boundary capture, no hold check
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks tck]
