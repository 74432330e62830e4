`verilator_config
// The kit's cell and memory models keep their own style; only project files are held to -Wall.
lint_off -file "*/platforms/ihp-sg13g2/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
// The fire timer's bound is checked only while out of reset, so its assertion reads the reset as data.
lint_off -rule SYNCASYNCNET -file "*/rtl/print_backend.v"
lint_off -rule SYNCASYNCNET -file "*/rtl/fire_timer.v"
