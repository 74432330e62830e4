`verilator_config
// Only the chip goes into the VCD: the wrapper's and the bench's reals stop OpenSTA's reader.
tracing_off -scope "power_top" -levels 1
tracing_off -scope "power_top.bench" -levels 1
tracing_off -scope "power_top.bench.sender"
tracing_off -scope "power_top.bench.monitor"
tracing_off -scope "power_top.bench.encoder"
tracing_off -scope "power_top.bench.jtag"
