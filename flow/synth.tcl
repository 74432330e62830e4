# ORFS offers no hook between coarse synthesis and flip-flop mapping, so wrap its dfflibmap call.
# yosys -import in the ORFS preamble skips a command that already exists, which keeps this wrapper.
yosys -import
rename dfflibmap dfflibmap_liberty

# CLOCK GATES
# SCE is tied low here; the scan stage joins it to scan_en once the chains are stitched.
proc dfflibmap {args} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
  dfflibmap_liberty {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
