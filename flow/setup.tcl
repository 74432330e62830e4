set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/phdp"}]
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $thread_count

set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram $srams { read_lef $platform/lef/$sram.lef }

# The SRAM views are run-time copies with A_DOUT's load limit in pF (see the Makefile). The SRAMs ship their
# fast view at -55 C only; it stands in for fast_1p32V_m40C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $build_dir/kit/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $build_dir/kit/${sram}_fast_1p32V_m55C.lib
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
