`verilator_config
// Kit models keep their own style; only project files are held to -Wall
lint_off -file "*/platforms/ihp-sg13g2/verilog/*"
lint_off -rule SPECIFYIGN -file "*/platforms/ihp-sg13g2/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/sg13g2_sram/verilog/*"

// Bench stand-ins for the core and the pads leave most inputs unread
lint_off -file "*tests/unit/stub/*"
lint_off -file "*tests/unit/lint_pads.v"
