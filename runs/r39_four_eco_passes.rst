Four ECO passes and the nets over the limits
============================================

r39 is r38's design and placement built again from synthesis with three flow changes made after
r38's sign-off: the repair exceptions cut only the core reset's removal into head_clk registers,
every ECO pass buffers at its driver each net still near the slew limit or over the capacitance
limit, and the ECO stage runs four passes. It was built by ``make`` with ``BUILD_DIR=build/r39`` on
8 threads, at 854f681 up to the route and at db98704 for the ECO stage, then signed off as
``build/phdp`` at cbc7a68 (``signoff run signoff/phdp.toml --record`` and our own checks, the second
half of ``make signoff``). The flow and RTL files at the head are those that made it.

A first start of the ECO stage took the capacitance limit 15% tighter too. Its first pass buffered 511
nets, most of them already driven by an sg13g2_buf_8, which gains nothing from another, so that pass
was stopped in its route and the stage started again without it (db98704).

Tree stage
----------

Synthesis, floor plan and placement came out as r38's. With the narrower repair exceptions the tree
stage's hold repair also took the data and clock-gating paths into head_clk again: 2,021 hold buffers
(r38 1,805), and the same figures after repair (setup +0.136 ns at slow, hold +0.050 / -0.063 ns).
Global route had 1 overflow (Metal3), and the route 0 markers.

ECO passes
----------

.. list-table:: r39's ECO passes (flow, slow corner, ns)
   :header-rows: 1

   * - Pass
     - Start setup (TNS)
     - Antenna nets in
     - Diodes
     - Nets buffered at their driver
     - Cells touched
     - Repaired setup / hold
     - Router markers by round
     - Antenna nets out
   * - 1
     - -1.40 (-22.5)
     - 263
     - 518
     - 33
     - 503
     - +0.065 / +0.068
     - 14,560, 1,304, 1,114, 37, 0
     - 40
   * - 2
     - -0.76 (-1.4)
     - 40
     - 99
     - 8
     - 79
     - +0.074 / +0.068
     - 4,388, 188, 142, 0
     - 12
   * - 3
     - -0.54 (-1.2)
     - 12
     - 21
     - 3
     - 21
     - +0.052 / +0.088
     - 1,269, 63, 33, 0
     - 1
   * - 4
     - +0.084
     - 1
     - 1
     - 1
     - 7
     - +0.066 / +0.088
     - 0 after its route
     - 0

The fourth pass started with setup met on the third pass's extraction, so the passes now converge:
r38's third pass started at -0.69 ns. The port leaves ended at 1.85 to 2.0 ns and the credit register
at 2.54 ns against a link_clk mean of 2.10 ns.

On our own STA of the final database with the views' SPEF, one corner a session: func setup +0.060
ns at slow, hold +0.088 / +0.080 / +0.051 ns (slow, typical, fast); mbist setup +0.060 ns at slow.
No pin but the pads' is over the slew limit at slow; four are over the capacitance limit (two SRAM
A_DOUT pins at 0.08 pF against 0.064 pF, and two long-wire buffers at 0.30 and 0.36 pF). On r38 the
same STA read setup -0.59 ns where sign-off read -1.09 ns.

Trial fifth pass on sign-off's parasitics
-----------------------------------------

While sign-off ran, a trial pass (r39p5, not in the flow) loaded r39's ECO database with sign-off's own
slow and fast extractions in place of the flow's. It started at sign-off's figure (setup -0.556 ns at
slow, TNS -5.72) and repaired to setup +0.018 ns and hold +0.080 / +0.050 ns with 18 nets buffered and
85 cells touched. Its own route then left 5 antenna nets, and our own STA of that route's flow
extraction read setup -0.026 ns and hold -0.039 / -0.094 ns (slow, fast). Repairing on sign-off's
parasitics closes the gap that the flow's extraction leaves, but the pass needs the same convergence
as the others, so it is not in the flow yet.

Sign-off and power
------------------

Sign-off on r39 reads SIGNOFF OPEN with 26 checks passed. Open are slack (setup -0.556 ns at slow in
func and bscan on 25 endpoints, -0.726 ns in mbist into the nozzle table's A_MEN, hold -0.012 ns at
fast on two of the nozzle table's A_DIN pins), electrical (11 slew and 14 capacitance pins at slow,
most of them SRAM pins and long-wire buffers) and the bond-pad item of the routing check. Clocks,
crossings, antennas, DRC and LVS pass, recovery is met (+1.64 ns) and so is link_credit (+0.38 ns).
The link_clk port skew is 0.434 ns (limit 0.5 ns).

Our own power check on the routed netlist with its SPEF (``make check-power``, typical, the bench's
windows) reads 44.799 mW at full load, 5.306 mW idle (11.8%) and 18.691 mW for two inks (41.7%), so
both ratios pass. In r37 two-ink was 45.7%; the unit gates of the crossbar, seam store, packet decoder
and FIFO read side now close while a tile's first job waits for a ring half. r38's own power runs were
stopped unfinished to free the build folder for r39's sign-off, so r38 has no power figure.
