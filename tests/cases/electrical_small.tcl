# Places the small design for the electrical check in a 100 um square and writes its database and
# placement parasitics to the folder in env(CASE_OUT). With CASE_EXTRA_LOADS set, that many sg13g2_inv_1
# inputs are added to the buf_1's net, 2.7 fF each at slow, before placement.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog tests/cases/electrical_small.v
link_design electrical_small
set extra [expr {[info exists env(CASE_EXTRA_LOADS)] ? $env(CASE_EXTRA_LOADS) : 0}]
set block [ord::get_db_block]
set heavy [$block findNet heavy]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
for {set i 0} {$i < $extra} {incr i} {
  set inst [odb::dbInst_create $block $inverter u_extra_$i]
  [$inst findITerm A] connect $heavy
}
initialize_floorplan -die_area {0 0 100 100} -core_area {5 5 95 95} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_io -density 0.6
detailed_placement
source $platform/setRC.tcl
read_sdc tests/cases/electrical_small.sdc
estimate_parasitics -placement -spef_file $env(CASE_OUT)/electrical_small.spef
write_db $env(CASE_OUT)/electrical_small.odb
