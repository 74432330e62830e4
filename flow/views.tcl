source flow/setup.tcl
load_stage final
set ::clock_tree_built 1
read_sdc constraints/phdp_func.sdc
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# PARASITICS
# Each corner's timing model reads that corner's parasitics (see flow/extract.tcl); typical is the nominal.
read_spef [expr {$corner eq "typical" ? "$view_dir/phdp_chip.spef" : "$view_dir/phdp_chip_$corner.spef"}]

# TIMING MODEL
# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
write_timing_model -library_name phdp_chip_$corner $view_dir/phdp_chip_$corner.lib
