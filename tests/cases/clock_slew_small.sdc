create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
set_case_analysis 0 [get_ports test_mode]
