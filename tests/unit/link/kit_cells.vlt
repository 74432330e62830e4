`verilator_config
// The kit's cell models carry timing checks and primitives that Verilator does not model.
lint_off -file "*/sg13g2_stdcell.v"
