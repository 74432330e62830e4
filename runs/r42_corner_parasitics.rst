Corner parasitics and finishing passes
=====================================

r39's last ECO pass met setup on the flow's own extraction (+0.066 ns) while sign-off read -0.56 ns
in func and -0.73 ns in mbist, with -0.012 ns of hold at fast. Sign-off extracts with the same
OpenRCX rules and via resistances as the flow, then writes each corner's SPEF with the capacitance
unit scaled: 1.12 pF at slow, 1 at typical and 0.88 at fast (``*C_UNIT`` in its parasitics folder).
The flow read the nominal extraction at both of its corners, so every repair was judged on about 12%
less wire capacitance at slow and 12% more at fast than sign-off's.

Three trials, each from r39's routed database (the same synthesis, placement, tree and route), each
built by ``make`` with its own ``BUILD_DIR`` on 8 threads and judged by ``signoff run signoff/phdp.toml
--only timing`` with its own ``--out``:

- r40 (at 50cef64's extraction, four full ECO passes): ``flow/extract.tcl`` writes the slow and fast
  SPEFs beside the nominal one with the capacitance unit that sign-off uses, and every pass and the
  views read them.
- r41 (50cef64): the fourth and fifth passes only resize cells and mend hold (``ECO_FINISH``).
- r42 (ac3f99a): the step that buffers the nets over the limits finds bus pins again.

Results
-------

.. list-table:: Sign-off timing (slow setup in func and mbist, hold at fast, ns; electrical pins at slow in func)
   :header-rows: 1

   * - Run
     - Flow's last slow setup
     - Sign-off setup func / mbist
     - Hold fast
     - Slew pins
     - Capacitance pins
   * - r39
     - +0.066
     - -0.556 / -0.726
     - -0.012
     - 11
     - 14
   * - r40
     - -1.247 (own STA of the final SPEF)
     - -1.247 / -1.247
     - +0.050
     - 23
     - 8
   * - r41
     - +0.202 (fifth pass's start)
     - +0.202 / +0.174
     - +0.050
     - 9
     - 5
   * - r42
     - +0.112 (fifth pass's start)
     - +0.111 / +0.111
     - +0.050
     - 1
     - 0

With the corner parasitics the flow's figures equal sign-off's: r40's own STA of its final SPEF read
-1.247 ns at slow, exactly sign-off's, and the fast hold that r39 left (-0.012 ns on the nozzle
table's A_DIN) was repaired in the first pass.

r40 also showed why the passes did not settle. A net that a repair makes has no parasitics until the
next extraction, so its driver is sized for no wire at all. r40's fourth pass strung sg13g2_buf_1
and buf_2 cells on routes of 0.3 to 0.55 pF between the job sequencer and the crossbar (wire13598
at 1.46 ns), which left -1.25 ns at six crossbar endpoints and 23 slew misses. Each earlier pass had
mended the previous one's, but nothing mended the last. In r41 the last two passes add no net. They
resize the drivers of nets over the limits (a buffer or inverter to size 8, any other cell to its
largest) and let repair_timing only resize and swap, while hold is still mended with delay cells at
the sink. r41's fourth pass started at -0.415 ns, repaired to +0.198 ns and its route gave +0.202,
which the fifth pass left as it was.

r41's electrical misses were SRAM pins only, and they pointed at a parsing fault. The step that
buffers the nets over the limits escaped a bus pin's brackets twice, so get_pins found no bus pin
and the step passed over all of them, the SRAMs' inputs and outputs among them, since r38. r42
finds them and stops on a name that matches nothing.

.. list-table:: r42's ECO passes (flow, slow corner, ns)
   :header-rows: 1

   * - Pass
     - Start setup (TNS)
     - Antenna nets in / diodes
     - Nets buffered / drivers resized
     - Cells touched
     - Repaired setup / hold
     - Antenna nets out
   * - 1
     - -1.998 (-71.7)
     - 263 / 518
     - 62 / 0
     - 585
     - +0.162 / +0.117
     - 44
   * - 2
     - -0.471 (-1.2)
     - 44 / 94
     - 19 / 0
     - 103
     - +0.203 / +0.130
     - 11
   * - 3
     - +0.185
     - 11 / 19
     - 6 / 0
     - 35
     - +0.185 / +0.137
     - 5
   * - 4 (finishing)
     - -0.368 (-0.5)
     - 5 / 6
     - 0 / 13
     - 16
     - +0.102 / +0.134
     - 2
   * - 5 (finishing)
     - +0.112
     - 2 / 2
     - 0 / 2
     - 2
     - +0.112 / +0.135
     - 0

Every route ended with 0 router markers.

What is left
------------

- r42 at sign-off: one SRAM input over its slew limit (the mask memory's A_DIN[22], 0.5987 ns against
  0.5952 ns), driven by a hold delay cell that the finishing passes cannot resize.
- r42's core_clk port skew in scan_shift at slow is 1.535 ns against 1.5 ns (r41 1.442, r39 1.472).
  The early register is the chain tail that drives scan-out 6 (the backend's half_pass[4]), on a gated
  leaf that arrives 1.5 ns before the mean of the 16 port registers. The ECO passes do not touch the
  tree, so this moves only with the route's wires; the fix belongs to the tree stage.
- Only the timing group was run on r40 to r42. The release run, built from synthesis at ac3f99a, is
  the one that is signed off in full.
