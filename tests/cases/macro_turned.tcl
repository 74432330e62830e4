# BAD INPUT
# The first error bank is flipped so that its pins face the back of its neighbour instead of its channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    $inst setLocation {*}$location
    puts "CASE flipped [$inst getName] to [$inst getOrient]"
    break
  }
}
