# BAD INPUT
# One flop takes its scan data from the same net as another flop of a different chain, so one chain forks
# and the other stops short of its scan output.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
}
set first [lindex $flops 0]
set second [lindex $flops end]
set data [$second findITerm SCD]
$data disconnect
$data connect [[$first findITerm SCD] getNet]
puts "CASE [$second getName] now shifts from the scan data of [$first getName]"
