`verilator_config
lint_off -file "*/rtl/*"
lint_off -file "*/verilog/sg13g2_*"
lint_off -file "*/verilog/RM_IHPSG13_*"
