include = "signoff/phdp.limits.toml"
design = "design.json"

[files]
synth = "build/phdp/synth.v"
odb = "build/phdp/final.odb"
gds = "build/phdp/final.gds"

# PAD LIBERTY
[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/phdp_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/phdp_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/phdp_mbist.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/phdp_bscan.sdc"]

[power]
workload = "test=full_load"
