include = ["signoff/phdp.limits.toml", "signoff/phdp_common.toml", "build/eco1/eco1_frozen.toml"]
name = "phdp_eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/eco1_synth.v"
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
# exceptions. This patch removes none, and the file then holds no entry.
[frozen]
start = "build/phdp/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO SIZE
# Set from the patch before its route: 5 new cells (the two synchroniser stages, a NOR, a NAND and a tie cell)
# and 10 nets to route, 5 of them new and one the new registers' clock leaf. The limits leave room for the repair to add up to 15 buffers or delay
# cells, and for the detailed router to move up to 90 neighbouring nets.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# SNAPSHOT FRESH LEVEL
[[crossing]]
scheme = "reset"
from = ["u_core.u_config_regs.answer_due"]
to = ["u_tap.u_fresh_sync.stage_first", "u_tap.u_fresh_sync.stage_second"]
reason = "the core's fresh level clears the TAP's two tck stages asynchronously when rst_n falls and is released through them into tck once the core takes its first snapshot after the reset"
