r54 to r57: the mend, fast hold, slew and slow hold stages on r53's route
=========================================================================

r53's sign-off failed on three checks, all on the layout: 42 pins over the slew limit on one net into
the mask memory's BIST mask pins, setup 0.122 ns short at slow on two dot ring endpoints, and port skew
over on a scan chain's tail, a chain's head and one boundary register (``runs/r53_fault_mends.rst``).
r54 mends them on r53's routed database with two new stages after the head output stage, and runs
sign-off again. It is ``make signoff NUM_CORES=8`` in the clone of r53, so everything up to the head
output stage is r53's and only the new stages, the final database, the GDS and the views were built.
r55 adds a third stage for two slew misses that r54's route brought, in the same way, and r56 mends
that stage for the one miss that its own route brought. r57 adds a fourth stage for two hold misses
that r56's buffers brought.

Causes
------

- Slew. ``long_net13124`` (``sg13g2_buf_8``) was put by an ECO pass at the tie cell that holds
  ``A_BIST_BM[32:39]`` of the mask memory high, and drove 0.64 pF of wire from the channel below the
  memory to its pins, 1.648 ns of slew at slow against the macro's 0.595 ns. A stronger driver does not
  help a wire of that length; a tie cell beside the pins does.
- Setup. The path from ``u_dot_ring.write_head[0]`` to ``half_state[1][0]`` has two weak gates on long
  wires (``sg13g2_nor2_2`` into 239 fF, 1.24 ns, and ``sg13g2_nand2_2`` into 239 fF, 1.21 ns). The
  closing pass, with both corners loaded, read it at +0.005 ns; the slow corner alone reads it as
  sign-off does.
- Port skew in scan shift. The scan stage stitches by location, and chain 3 ended and chain 4 began on
  crossbar registers behind the crossbar's gate and a second gate, whose leaves lie 2 ns and more after
  the mean core_clk arrival (chain 3's tail ``channel_address[3]`` at +2.60 ns at slow, chain 4's head
  ``channel_write`` at +2.14 ns, against 1.5).
- Port skew in boundary scan. ``g_boundary[52]``'s capture stage sat on a leaf buffer 1,280 um away in
  the core, behind five wire buffers, +3.49 ns from the mean tck arrival against 3 ns. The capture stage
  beside it, ``g_boundary[53]``, has its leaf buffer 8 um from ``[52]``.

Fix
---

``flow/mend.tcl`` runs on the head output stage's route with the slow corner alone. In r54 it:

- found five such nets over the limit in its own timing (48 pins, four more than sign-off had counted),
  gave each a tie cell of its own at its loads, and removed the buffers and tie cells that then drove
  nothing;
- moved ``u_head_serializer.data_stage[3]`` (chain 6, -0.21 ns from the mean, 49 um from chain 3's scan
  output buffer) to the end of chain 3, and ``u_packet_decoder.table_low[17]`` (chain 3, -0.44 ns, 16 um
  from ``channel_write``) to the head of chain 4;
- moved six boundary registers to a nearby leaf of the same gate with a clock 1 ns or more earlier,
  ``g_boundary[52]`` to ``[53]``'s, and took out the five wire buffers that then drove nothing;
- repaired setup at a 0.15 ns margin (slow -0.122 to +0.296 ns in its own timing);
- put 5 delay cells on the moved scan links and 2 on endpoints that the moves left under 0.05 ns of hold.

A timing session of our own at the fast corner on the mend's trial database, with the func SDC, then read
hold at -0.088 ns on ``g_boundary[0]``'s capture stage, whose shift source ``[1]`` the mend had moved to
a leaf 1.5 ns earlier. The slow corner alone does not show it, so ``flow/corner_hold.tcl`` (then named
``flow/fast_hold.tcl``) follows in a session of the fast corner alone and puts a delay cell before each
endpoint under 0.03 ns: one cell, hold -0.088 to +0.052 ns at fast.

The mend's first trials stopped twice with Tcl parse errors after the route. The script had been edited
while the trial read it, and the trials after that ran from a copy. A trial that picked the nearest
register near the mean to both the old end and the scan buffer chose a reset synchroniser stage 3,146 um
away; the stage now leaves synchroniser stages out and picks the register nearest to what it will drive.

How r54 was made
----------------

``make signoff`` started at acc3528. After the mend stage had run, the chain list's header lines were
found braced (``chain 3 core_clk {link_data[3]} {head_data[3]} 748``), which the scan shift check rejects
as ports that the specification does not name. e79ccc4 mends the header in the script. The four braced
lines of the build's ``mend_chains.txt`` were corrected by hand before the checks read it, and the mend
stage of e79ccc4, run on the same ``head.odb`` at the same thread count in a folder of its own, gave a
database and a chain list byte for byte equal to the ones that r54 used.

r54 results
-----------

Sign-off on r54 cleared the three misses of r53 and found two new ones::

    PASS  slack        81 of 81 items passed
    PASS  clocks       38 of 38 items passed
    FAIL  electrical   29 of 37 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst place8402/A 3.008 ns (at most 2.507),
                 u_core.u_backend.u_mask_unit.u_mask_memory.u_macro/A_DIN[30] 0.6046 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst place8402/A 2.552 ns (at most 2.507)

The same pins fail in the other three modes. Neither net was edited by the mend: ``place8402`` is
driven across 1,316 um by ``long_net13131`` (``sg13g2_buf_8``), and ``A_DIN[30]`` by a hold delay cell
279 um away. Both wires pass the region near the mask memory where the mend put its tie cells and
routed again, and r53 had both pins under their limits. Every other check of r54 passed, among them
lvs, gatesim (24), mutants, bench (17), equiv, crossings (15) and rtl; routing stayed open on the
bond-pad item alone. The own checks passed: scan shift through all nine chains (749, 748, 749, 748,
750, 748, 748, 748 and 1,290 flops), clock slew, the fire strobe at 10.492 ns at slow (5.89 cycles), and
the floor plan check.

Fix for r55
-----------

``flow/slew.tcl`` runs on the fast hold stage's route with the slow corner alone and the cells' slew
limit taken 10% tighter. Each net with a pin over its limit gets an ``sg13g2_buf_8`` for all its loads,
halfway along the wire where a buf_8 or buf_16 already drives it, else at the driver. On r54's route it
found the two pins at 3.008 and 0.605 ns, as sign-off had, and buffered their two nets.

r55 results
-----------

r55 is the clone of r54 at f39b48d, with the build folder copied from r54's and only the slew stage, the
final database, the GDS and the views built. The first sign-off run on it was stopped by the machine's
memory limit, with a second sign-off of another folder beside it; the second run, alone, gave SIGNOFF
FAIL on one pin::

    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
                 u_core.u_backend.u_mask_unit.u_mask_memory.u_macro/A_DIN[22] 0.6053 ns (at most 0.5952)

The same pin fails in the other three modes. Every other check passed but routing, open on the bond-pad
item alone: slack (setup +0.228 ns at slow, hold +0.005 ns at fast in func), clocks (38), DRC, LVS,
gatesim (24), mutants, bench (17), equiv, crossings (15), rtl, IR, power, grid, antenna. The own checks
passed: 9 of 9, the floor plan check, scan shift through the nine chains, the fire strobe at 10.478 ns
at slow (input side -1.819, output side 12.297 at ``head_fire[2]``; 5.89 cycles, 5.55 typical, 5.37
fast) and the power check (idle 12.1%, two-ink 41.8% of full load).

``A_DIN[22]`` is driven by a hold delay cell 260 um away. In our timing of the fast hold stage's route it
was 0.583 ns; the slew stage's route of its two new buffers' nets, one of them into ``A_DIN[30]`` of the
same memory, raised it to 0.605 ns. The stage had held the SRAM pins to their limit itself, with no
margin for what its own route adds.

Fix for r56
-----------

The slew stage holds every SRAM input pin 10% under the tightest ``max_transition`` of the SRAM views at
slow (0.5952 ns, so 0.536 ns). On the fast hold stage's route that finds 42 pins on 22 nets: address,
data, mask and BIST inputs on weak drivers (``sg13g2_buf_1``, ``sg13g2_buf_2``, hold delay cells, the
BIST collars' scan flops) with 150 to 470 um of wire, and five ``A_BIST_EN`` pins, whose own limit is the
views' default of 1.0 ns (two of them at 0.968 and 0.935 ns). The stage buffered these 22 nets and the two
long wires of r55, 24 ``sg13g2_buf_8`` in all. Their route left three nets over the antenna ratio, which
stopped the stage on its first try; the stage now runs the mend stage's antenna rounds, which cleared
them in one round. In our own reading of the final extraction at slow, the worst SRAM input pin is
``bank[3]``'s ``A_BIST_ADDR[1]`` at 0.550 ns, 7.6% under its limit.

r56 is a clone at e83d2fe with the build folder copied from r55's, so that only the slew stage, the final
database, the GDS and the views were built, and ``make signoff NUM_CORES=8`` ran on it. e83d2fe also
splits the bench's tests into forks of their own, which changes no test and only the bench's compile
time.

r56 results
-----------

Sign-off on r56 passed electrical (37 of 37) and found hold short at two SRAM pins::

    FAIL  slack        69 of 81 items passed
            fail hold/func/slow_1p08V_125C: -0.04782 ns (at least 0),
                 u_core.u_backend.u_mask_unit.write_data[22]$_DFFE_PP_/Q to
                 u_core.u_backend.u_mask_unit.u_mask_memory.u_macro/A_DIN[22]; 2 of 17116 endpoints miss

The same endpoint misses in every mode at every corner (-0.030 ns typical, -0.035 ns fast); the second
one at slow is a ring memory's pin at -0.0015 ns. On r55 the path from ``write_data[22]`` ran through
two hold delay cells, the second (``hold11035``) driving 260 um of wire into the pin with a 0.6 ns edge.
The slew stage's ``sg13g2_buf_8`` now drives that wire, so the edge comes 0.1 ns or more earlier, and the
path has 0.986 ns of the macro's hold time to meet. The slew stage's own timing, with no wire yet on the
new nets, read hold at +0.097 ns. Lock, design, size, structure, placement, equiv, antenna, crossings (15),
grid, parasitics, electrical, corners, bench (17), coverage, macros, constrained and clocks (38) passed
before the run was stopped to make r57; DRC, LVS, gatesim, mutants, rtl, IR, power and the own checks
were not run to their end on r56.

Fix for r57
-----------

The fast hold stage's script (``flow/corner_hold.tcl``) runs once more after the slew stage, in a session
of the slow corner alone on the slew stage's extraction, and puts a delay cell before each endpoint under
0.03 ns of hold slack where setup has more than 1 ns to spare. A delay cell before a macro's pin now goes
to the pin, not to the macro's origin, so that it drives no long wire. Its antenna check became the
antenna rounds.

r57 results
-----------

r57 is the clone of r56 brought to e440285: the slow hold stage, the final database, the GDS and the
views were built on r56's slew stage (3 delay cells at ``A_DIN[61]`` of ring memory 1 and ``A_DIN[22]``
and ``A_DIN[30]`` of the mask memory; the stage's own timing read hold -0.048 ns before, as sign-off had,
and +0.093 ns after), and ``make signoff NUM_CORES=8`` ran on it. A timing session of our own on the
final extraction, before sign-off, read hold +0.048 ns at fast and +0.093 ns at slow, and no pin over
its slew limit but the pads' board-facing pins.

Sign-off gave SIGNOFF OPEN with 28 checks passed::

    PASS  slack        81 of 81 items passed
    PASS  electrical   37 of 37 items passed
    PASS  clocks       38 of 38 items passed
    PASS  lvs          27 of 27 items passed
    PASS  drc          3 of 3 items passed, 6773 s
    OPEN  routing      5 of 6 items passed
            fail top_layer: 70 nets above Metal5 [open: tool: ... the 70 signal terminals, each a 70 um
                 bond pad on TopMetal2 ...]
    SIGNOFF OPEN phdp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
            levels, faults, record

Worst slack (ns), setup and hold:

==========  ==========================  ==========================
Mode        Setup slow, typical, fast   Hold slow, typical, fast
==========  ==========================  ==========================
func        +0.228, +2.751, +3.404      +0.093, +0.051, +0.048
scan_shift  +24.23, +30.25, +33.43      +0.093, +0.051, +0.048
mbist       +0.228, +2.751, +3.404      +0.093, +0.051, +0.048
bscan       +0.228, +4.176, +6.198      +0.093, +0.051, +0.048
==========  ==========================  ==========================

Its other figures: 38,283 placed cells, 826,290 um2 of cells, 4.43 m of wire, 317,696 vias, 50.9 mW at
full load at typical with the pads, IR drop 0.45% (5.45 mV), lines 99.4% and branches 97.2% covered,
mutants 93.3% and 85.0% (control) caught, clock-pin slew 120.7 ps at worst, 41.6 s of RTL simulation in
the bench. The own checks passed: 9 of 9, the floor plan check, scan shift through the nine chains (749,
748, 749, 748, 750, 748, 748, 748 and 1,290 flops) and the fire strobe at 10.479 ns at slow (input side
-1.819, output side 12.298 at ``head_fire[2]``; 5.89 cycles, 5.55 typical, 5.37 fast). The power check
passed: idle 12.1% and two-ink 41.8% of full load (5.208 and 17.922 of 42.915 mW, cells and SRAMs, at
typical with SPEF); its two-ink bench run on the routed netlist took 149 minutes beside the sign-off.

When r56's sign-off was stopped, the power check's two-ink bench run that it had started went on
running, since its timeout wrapper sits in a process group of its own. r57's power check started its
own run of the same test into the same VCD file an hour later; the older run was ended before either
had written to the file (the file kept its earlier date), so r57's figure comes from r57's run alone.
