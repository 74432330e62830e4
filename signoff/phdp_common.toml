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

# WORKLOAD for power and IR: full_load signs off; idle and two_ink are run with -D workload=NAME
[vars]
workload = "full_load"

[power]
workload = "test=$workload"

# HEAD CLOCK IN SCAN SHIFT, where core_clk runs at 20 MHz and the divider still runs
[[timing.clock]]
name = "head_clk"
modes = ["scan_shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "head_clk_port"
modes = ["scan_shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# TEST ACCESS PORT, tester budgets on tck
[[timing.port]]
name = "tms"
modes = ["func", "mbist", "bscan"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist", "bscan"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist", "bscan"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

# LINK CREDIT, sampled by the sender on link_clk
[[timing.port]]
name = "link_credit"
modes = ["func", "mbist", "scan_shift"]
output_ns = [0.0, 2.0]

# MEMORY BIST MODE keeps the functional link and head budgets
[[timing.port]]
name = "link_data*"
modes = ["mbist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "link_valid"
modes = ["mbist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "head_data*"
modes = ["mbist"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "head_fire*"
modes = ["mbist"]
output_ns = [0.0, 10.0]

# SCAN SHIFT, tester budgets at 20 MHz
[[timing.port]]
name = "link_data*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "link_valid"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "head_data*"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "head_fire*"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

# BOUNDARY SCAN, every pad on tck
# The link pins' budgets count from tck's falling edge, where a driving device's Update-DR changes them, and
# the outputs' from the rising edge, where the tester captures (IEEE Std 1149.1, clause 6, TAP controller
# states); the SDC sets the edges.
[[timing.port]]
name = "link_data*"
modes = ["bscan"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "link_valid"
modes = ["bscan"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "enc_pulse"
modes = ["bscan"]
input_ns = [0.0, 20.0]
optional = true

[[timing.port]]
name = "scan_en"
modes = ["bscan"]
input_ns = [0.0, 20.0]
optional = true

[[timing.port]]
name = "rst_n"
modes = ["bscan"]
input_ns = [0.0, 20.0]
optional = true

[[timing.port]]
name = "head_*"
modes = ["bscan"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "link_credit"
modes = ["bscan"]
output_ns = [0.0, 20.0]

# BOARD LOAD on every output
[[timing.port]]
name = "*"
load_ff = 5000.0

# SCAN, stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "the flow swaps the core_clk and link_clk flops for mux-D scan flops at the floor plan and stitches nine chains after placement; scan_en now reaches every scan flop and clock gate, and the scan data pins are new"

# OUTPUT PADS under the board load
[[timing.macro_pin]]
name = ["pad_head_data_*/pad", "pad_head_fire_*/pad", "pad_head_clk/pad", "pad_link_credit/pad", "pad_tdo/pad"]
reason = "the 5 pF board load on each output lies above the output pads' own Liberty limits (0.7 to 2.6 pF), which no cell of the kit can meet, but inside their delay tables, which reach 10 to 30 pF"

# CLOCK-DOMAIN CROSSINGS
# The core's ready level is the packet decoder's ready register in the RTL. Synthesis merges it with the
# snapshot handshake's request_crossed[0], which also rises on the first clock after core reset, and keeps
# that name.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config_regs.answer", "u_core.u_link_fifo.taken_gray", "u_core.u_link_fifo.write_gray", "u_core.u_link_fifo.write_pointer[5]", "u_tap.mbist_selected", "u_tap.request", "u_core.u_config_regs.request_crossed[0]"]
reason = "two-stage synchronisers: the snapshot answer toggle into tck, the link FIFO's Gray pointers both ways, the TAP's snapshot request and MBIST selection into core_clk, and the core's ready level into link_clk"

[[crossing]]
scheme = "synchroniser"
from = ["enc_pulse"]
to = ["u_core.u_backend.u_fire_timer.u_encoder_sync.stage_first"]
reason = "the encoder pulse is an outside pin with no clock, synchronised into core_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.stages", "u_core.u_link_reset.stages"]
reason = "rst_n is asserted asynchronously and released through a reset synchroniser in each of core_clk and link_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_regs.status_held", "u_core.u_config_regs.mbist_held"]
to = ["u_tap.data_shift", "u_tap.status_hold", "u_tap.mbist_hold"]
reason = "snapshot registers, loaded in core_clk on a request and held; Capture-DR on tck takes them only after the answer toggle has passed its synchroniser into tck"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.storage"]
to = ["u_core.u_link_fifo.word"]
reason = "link FIFO words, written on link_clk and read on core_clk only below the write pointer that has passed its Gray synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 test reset clears the TAP controller directly; on its release the tester holds TMS high, so the controller stays in Test-Logic-Reset whatever the first tck edge samples"

[[crossing]]
scheme = "other"
from = ["u_core.u_backend.u_fire_timer.head_fire", "u_core.u_backend.u_head_serializer.head_data", "u_core.u_backend.u_head_serializer.head_divider", "u_core.u_link_rx.credit", "core_clk", "link_clk", "link_data", "link_valid", "rst_n", "enc_pulse"]
to = ["g_boundary[*].g_output.u_cell.capture_stage", "g_boundary[*].g_input.u_cell.capture_stage"]
reason = "SAMPLE/PRELOAD captures the pins and the core's outputs on tck as they stand; a value caught while it changes is allowed by IEEE 1149.1, and the capture stages feed only the boundary shift path"

[[crossing]]
scheme = "other"
from = ["link_valid", "link_data"]
to = ["u_core.u_link_rx.capture_valid", "u_core.u_link_rx.credit_clock_enable", "u_core.u_link_rx.capture_data"]
modes = ["bscan"]
reason = "in boundary scan the tester drives the link pins on tck and the link receiver's capture is not used"

# SNAPSHOT FRESH LEVEL
[[crossing]]
scheme = "reset"
from = ["u_core.u_config_regs.answer_due"]
to = ["u_tap.u_fresh_sync.stage_first", "u_tap.u_fresh_sync.stage_second"]
reason = "the core's fresh level clears the TAP's two tck stages asynchronously when rst_n falls and is released through them into tck once the core takes its first snapshot after the reset; test_mode holds it high in test"
