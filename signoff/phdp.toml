include = ["signoff/phdp.limits.toml", "signoff/phdp_common.toml"]
design = "design.json"

[files]
synth = "build/phdp/synth.v"
odb = "build/phdp/final.odb"
gds = "build/phdp/final.gds"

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
