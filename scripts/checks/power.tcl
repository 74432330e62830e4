foreach path [concat $env(POWER_NETLIST) $env(POWER_SDC) $env(POWER_VCD) $env(POWER_LIBS)] {
  if {![file exists $path]} {
    puts "FAIL power $env(POWER_RUN): $path missing"
    exit 1
  }
}

# DESIGN
# Without a SPEF the netlist has no wire load and its clocks stay ideal.
foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
link_design phdp_chip
if {$env(POWER_SPEF) ne ""} {
  read_spef $env(POWER_SPEF)
}
set ::clock_tree_built [expr {$env(POWER_SPEF) ne ""}]
read_sdc $env(POWER_SDC)

# ACTIVITY AND POWER
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
report_activity_annotation
report_power -digits 6
