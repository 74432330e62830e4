Second full pass: link FIFO array, tree fixes and the ECO stage
================================================================

Run r28 took the frozen netlist through a new placement, tree, route, the ECO stage, the GDS and the
whole sign-off. Placement, tree and route come from the flow of e08ce01; the ECO stage ran at 3430526
but had not ended when sign-off started, so the final database is the route (``FINAL_STAGE=route``).

What changed against r27, and why
---------------------------------

- Run record r26 put most of the global-route overflow over ring memories 1 and 2, where no vertical
  layer is free, on the link FIFO's storage and read-mux nets and its row clocks. The FIFO's 1,152
  storage flops now go down as an array in the link band against ring memory 2 (x 1,097 to 1,565 um,
  y 352 to 639 um) before global placement, each FIFO row on two placement rows of 18 flops.
- The tree builder merged macros, halos, spine and corridor into one box over every bank channel. The
  hard placement blockages are lifted while it runs (``CTS-0201``: 12 blockages in place of 3).
- The link port registers (capture registers, credit enable register, credit gate) get a clock net of
  their own, balanced leaf by leaf: at the tree stage their nine leaves lie between 3.67 and 3.86 ns at
  the slow corner, where r27 spread them over 1.2 ns.
- SRAM clock taps are taken only on the SRAM's own clock net (4fa19fe), and the BIST clock pin follows
  the clock pin onto the tap buffer.
- Rows end 5 um short of an SRAM's side, which takes the cells off the turned nozzle table's pin edge.

Global-route probes (30 rounds) on the same r25-era netlist:

.. list-table::
   :header-rows: 1

   * - Database
     - Usage
     - Overflow
   * - r25 placement, tree with the tap fix
     - 811,242
     - 6,053
   * - r25 placement, blockages lifted for the tree
     - 734,122
     - 4,064
   * - same, and every clock gate moved to its registers' centre
     - 764,006
     - 5,740
   * - r28 placement with the FIFO array, blockages lifted
     - 632,131
     - 480

Moving the gates lengthened the enable and trunk wires more than it saved, and was dropped.

Route
-----

Global route, 10 rounds::

    Total          3197840        599848           18.76%             7 /  1 / 352
    TIMING global_route slow setup wns -3.001 tns -30.012 hold wns -2.743 tns -122.442

The detailed route fell from 28,052 markers to 13 in its 8 rounds (28,052, 9,464, 8,763, then 21, 18
and 13 in the last three), in 37.5 minutes on 8 threads; ``check_antennas`` found 312 nets. r27 had
4,271 overflow and 3,794 markers on the same settings.

ECO stage
---------

The stage read the route's extracted parasitics (both corners from one SPEF)::

    TIMING routed slow setup wns -5.682 tns -64.176 hold wns -2.857 tns -180.059
    TIMING routed fast setup wns 2.481 tns 0.000 hold wns -5.119 tns -288.188

It built a tree for the inverted tck (36 update stages on one ``sg13g2_inv_1``; the builder's dummy
loads crash it on a routed database, so they stay out), put a buffer every 300 um of clock wire (833
buffers in 340 nets), put 138 delay cells in front of the head output pads by slow-corner hold slack,
and repaired with the test modes' paths taken in::

    TIMING repaired slow setup wns -1.545 tns -2.357 hold wns -2.355 tns -40.554
    TIMING repaired fast setup wns 2.490 tns 0.000 hold wns -1.326 tns -75.530

The first attempt stopped in setup repair with ``GRT-0013`` (buffer removal merged a net that the
incremental global route did not know); setup repair now runs without buffer removal. The last hold
pass found 33 endpoints under 0 at slow and 82 at fast and added nothing: none had 1.2 ns of setup
slack. Not yet looked into.

Rerouting only the touched nets (102 with wires destroyed; the new cells' nets unrouted) gave 86,238
markers after the first detailed round and 24,077 after the third, at ten minutes a round, and was
stopped. The stage now clears every signal wire and runs the route stage's script again. Its global
route had 1,382 overflow (usage 629,751; 352 before the repair's new cells), and its detailed route went
32,477, 11,329, 10,594, 1,425, 1,044, 948, 882, 804, 721, 586, 390, 378, 277 and 242 markers in its first
15 rounds, from about 3 to 11 minutes a round, and was still running when sign-off had to start.

Sign-off
--------

``make signoff FINAL_STAGE=route NUM_CORES=8`` at 3430526: final stage, GDS, views, then sign-off and
our own checks side by side. Verdict SIGNOFF FAIL: 21 checks passed; lvs failed; rtl, routing, antenna,
drc, slack, clocks and electrical open. Against r27:

- gatesim, equiv and power pass, and ir passes at 0.55% on VDD and 0.51% on VSS (limit 1.6% at the
  full-load workload): the SRAM clock taps trace to their own gates.
- drc fell from 1,111 markers to 1 (M5.b at a router marker), lvs from 13 shorts and 157 faults at the
  nozzle table's edge to 2 shorts at router markers, routing from 3,794 markers to 15 violations.
- slack got worse in func setup (-7.38 ns, the link FIFO's read side on weak cells driving long nets
  with no repair on extracted parasitics) and better in hold (-3.26 ns slow).
- link_clk port skew stayed over (1.32 ns at slow, 0.5 allowed), though the tree stage had the port
  registers' leaves within 0.2 ns; link_credit misses by 0.03 ns.
- bscan setup now shows -11.45 ns from the link pins into the chain heads' scan inputs on core_clk: that
  bound, like the one to link_clk before, does not count the tester's 20 ns input delay.

Own checks on the final files: scan shift through all nine chains, four-state power-up on RTL and
netlist, BSDL, IDCODE, capture value and 12-macro BIST, gated flops 96.54%, and TM2.bR pass. Clock slew
fails on 3 pins at slow (39 in r27), the worst the seam store's SRAM clock tap buffer input at 4.83 ns.
Power ratios: not obtained. The idle and full-load runs on the routed netlist ended (1 and 23 minutes);
the two_ink run passed the check's 60-minute limit. Sign-off's own power check read 50.8 mW at full
load at typical. ``make signoff`` took 72.5 minutes.
