set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design halftone_engine

create_clock -name core_clk -period 11.7647 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 1.0 -clock core_clk [all_outputs]

# LANE RECURSION
report_checks -path_delay max -from [get_cells {lane[0].u_ed_lane.error_*}] -to [get_cells {lane[0].u_ed_lane.error_*}] \
  -format full -digits 3

# WHOLE BLOCK
report_checks -path_delay max -from [get_cells -filter "ref_name == sg13g2_dfrbpq_1" *] -group_path_count 5 \
  -format end -digits 3
report_wns
