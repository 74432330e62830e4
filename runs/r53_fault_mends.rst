r52 and r53: three RTL mends and the fire strobe at the pins
=============================================================

r52 is ``make final NUM_CORES=8`` at 3e70d24 in the development folder, the 2.0 base with the far-pin
buffers and the grid change of 0ab8cf8, on the RTL before the mends. It served two questions: whether the
far-pin buffers clear r51's clock slew miss, and what the fire strobe's physical delay is on a routed
database. r53 is ``make signoff NUM_CORES=8`` in a clean clone of fc95f54 with ``build`` linked to an
empty folder: the three RTL mends, the fire strobe check and the head output stage. The clone was made at
34de7e5 and its layout started there. Before its GDS was built it was brought to fc95f54, whose changes
after 34de7e5 touch only the pending list, the own checks, documents, the final stage and the new head
output stage, so make built the closing pass's parasitics, the two head output sessions, the final
database, the GDS and the views again, and nothing before them.

r52
---

Sign-off's clocks and slack checks alone (``--only clocks,slack``) on r52's final database: setup +0.144
ns, hold +0.052 ns, and the clock slew items passed, so the four pending rows for r51's 218 ps went
(f7e71ec). Our own reading of the register clock pins at typical gave 121 ps at worst (7,566 pins,
``u_packet_decoder.jobs_in_flight[0]``) against 150 ps.

The fire strobe check failed at slow::

    FAIL fire strobe slow: input side -0.982 ns, output side 13.968 ns at head_fire[2], sum 12.987 ns
         against the core_clk period of 11.7647 ns, 6.10 core cycles from pin to pin against 6

Five ``sg13g2_dlygate4sd3_1`` stood between each strobe's output mux and its pad, 3.44 ns at slow. The
ECO passes put them there for the outputs' hold against the forwarded head_clk, which they read with both
corners loaded at 0.45 to 0.56 ns of slow slack; one corner alone gives 3.33 to 3.44 ns with the same
cells. The divided clock's latency mixes the corners there, as it does for hold into head_clk at the tree
stage. On the routed database before the passes the same check gave 10.368 ns at slow.

The head output stage (flow/head_hold.tcl) was tried on r52's closing database in a folder of its own:

=====================================  ==================  ============================
Delay cells put back                   strobe hold, fast   fire strobe sum at slow
=====================================  ==================  ============================
none removed (r52 final)               1.14 to 1.17 ns     12.987 ns, 6.10 cycles
``dlygate4sd3_1`` to 0.3 ns, 3 a pin   0.50 to 0.52 ns     11.997 ns, 6.02 cycles
``dlygate4sd1_1`` to 0.2 ns, 5 a pin   0.20 to 0.22 ns     11.124 ns, 5.95 cycles
=====================================  ==================  ============================

The slow session found nothing to add in either trial (2.0 ns of slack on the strobes). The first try
of the stage stopped with GRT-0703 when a chain was taken out under the incremental route, so the
chains and their wires go before it starts.

r53
---

Sign-off (``make signoff``, 8 threads) failed three checks, all on the layout, none on the function:

::

    FAIL  electrical   25 of 37 items passed
            fail slew/func/slow_1p08V_125C: 42 pins over; worst
                 u_core.u_backend.u_mask_unit.u_mask_memory.u_macro/A_BIST_BM[32] 1.648 ns (at most 0.5952)
    FAIL  slack        78 of 81 items passed
            fail setup/func/slow_1p08V_125C: -0.12164 ns, u_dot_ring.write_head[0]$_DFFE_PN0P_/Q to
                 u_dot_ring.half_state[1][0]$_DFFE_PN0P_/D; 2 of 17173 endpoints miss
    FAIL  clocks       35 of 38 items passed
            fail port_skew/scan_shift/slow_1p08V_125C/core_clk: 2.5964 ns (at most 1.5),
                 u_core.u_halftone.u_bank_xbar.channel_address[3]$_DFFE_PP_/CLK at 8.414, mean 5.817
            fail port_skew/bscan/slow_1p08V_125C/tck: 3.4948 ns (at most 3),
                 g_boundary[52].g_input.u_cell.capture_stage$_DFFE_PP_/CLK at 6.478, mean 2.984

The slew misses sit on one net, ``long_net_net13124``, which a long-wire ``sg13g2_buf_8`` drives into 8
BIST mask pins of the mask memory. They were on the closing pass's database already (1.35 ns at typical),
so the head output stage did not make them, and the closing pass counted 73 slew misses at its tighter
limits against 29 on r52. The setup miss is one the closing pass read as +0.005 ns. Both want an ECO on
this routed database or another run, and the port skew misses a look at the chain ends that the new
placement moved. Each stands in ``signoff/pending``.

Passed: lock, design, size, structure, equiv, placement, antenna, bench (17 items), grid, parasitics,
power, corners, constrained, exceptions, sdc, crossings (15 of 15), coverage, macros, ir, gatesim (24
items), rtl, mutants and lvs. DRC, routing (the bond-pad item) and the record had not finished
when this record was written, nor had our power check, whose two-ink bench run on the routed netlist was
still going.

The head output stage took out 110 delay cells and put back 100 at the fast corner (5 on each strobe pin,
hold slack 0.254 to 0.269 ns there), and the slow session added none. Its route ended with 0 violations
and no net over the antenna ratio.

Own checks: the fire strobe check passed at every corner.

=========  ============  =============  =========  ============
Corner     input side    output side    sum        pin to pin
=========  ============  =============  =========  ============
slow       -1.814 ns     12.299 ns      10.485 ns  5.89 cycles
typical    -1.010 ns     7.505 ns       6.495 ns   5.55 cycles
fast       -0.574 ns     4.957 ns       4.383 ns   5.37 cycles
=========  ============  =============  =========  ============

The worst output is head_fire[2] at each corner. The input side is lower than r52's because r53's first
synchroniser flop is clocked later (early arrival 4.977 ns at slow, against 3.828 ns in r52), and the input
side subtracts that arrival.

The other own checks passed on r53's final files: four-state power-up on the RTL and the netlist, 96.46% of
flops gated (7,302 of 7,570), BSDL and memory BIST through the TAP, TopMetal2 spacing, the nine scan
chains, clock slew, signals above Metal5, the northeast square and the floor plan check.
