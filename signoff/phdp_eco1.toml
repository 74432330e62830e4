include = ["signoff/phdp.limits.toml", "signoff/phdp_common.toml", "build/eco1/eco1_frozen.toml"]
name = "phdp_eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/phdp_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/eco1/src/constraints/phdp_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco1/src/constraints/phdp_mbist.sdc"]

[[mode]]
name = "bscan"
sdc = ["build/eco1/src/constraints/phdp_bscan.sdc"]

# FROZEN BASE
# The ECO writes the cells it removes, with their reason, to build/eco1/eco1_frozen.toml as this table's
# exceptions.
[frozen]
start = "build/phdp/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO SIZE
# Set from the cone copy before the ECO's route: 301 cells from the patched netlist and 39 fanout buffers
# for its unbuffered select nets, in place of 363 cells (63 of them hold delay cells and 34 placement
# buffers), with 578 nets to route. The limits leave room for repair to put back as many hold and
# placement buffers as the old cones had, and for the router to move as many neighbouring nets again.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

# SNAPSHOT FRESH LEVEL
[[crossing]]
scheme = "reset"
from = ["u_core.u_config_regs.answer_due"]
to = ["u_tap.u_fresh_sync.stage_first", "u_tap.u_fresh_sync.stage_second"]
reason = "the core's fresh level clears the TAP's two tck stages asynchronously when rst_n falls and is released through them into tck once the core takes its first snapshot after the reset"
