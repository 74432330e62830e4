source flow/setup.tcl
# The final database comes from the electrical stage, or from the stage that FINAL_STAGE names.
load_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "electrical"}]

# SUPPLIES
global_connect

# DATABASE AND NETLISTS
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_powered.v
write_abstract_lef $build_dir/final.lef

# DIE SIZE FOR THE SEAL RING
set die [[ord::get_db_block] getDieArea]
set file [open $build_dir/final_die.args w]
puts $file "-rd width=[ord::dbu_to_microns [$die dx]] -rd height=[ord::dbu_to_microns [$die dy]]"
close $file
