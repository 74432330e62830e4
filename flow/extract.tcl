source flow/setup.tcl
set stage $::env(EXTRACT_STAGE)
set spef_file $::env(EXTRACT_SPEF)
load_stage $stage

# The kit's extraction rules hold one corner, the nominal one, which is the typical corner's.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef_file

# CORNERS
# Sign-off times the slow corner at the maximum interconnect capacitance and the fast corner at the minimum,
# 12% either side of the nominal extraction, by the capacitance unit of each corner's SPEF. The flow's repairs
# read the same: on nominal parasitics at every corner, r39's last pass met setup where sign-off read
# -0.56 ns, and passed over slew and capacitance misses that sign-off found.
set corner_scale {slow 1.12 fast 0.88}
dict for {corner scale} $corner_scale {
  set corner_file [file rootname $spef_file]_$corner.spef
  set source [open $spef_file r]
  set target [open $corner_file w]
  set unit_lines 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      incr unit_lines
    }
    puts $target $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} break
  }
  fcopy $source $target
  close $source
  close $target
  if {$unit_lines != 1} { error "$spef_file: no '*C_UNIT 1 PF' line in the header to scale" }
  puts "EXTRACT $corner: $corner_file at $scale times the nominal capacitance"
}
