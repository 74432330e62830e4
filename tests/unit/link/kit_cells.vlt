`verilator_config
// The kit's cell and SRAM models carry timing checks and ports that the behavioural views leave unused.
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_sram/verilog/*"
