r46: ECO 1, the STATUS capture after a core reset
=================================================

ECO 1 fixes the release 1.1 erratum of the interface note's reset section. While ``rst_n`` was low, and
until the core had loaded its first snapshot after it, a Capture-DR of STATUS or MBIST_STATUS could show
the snapshot from before the reset without the stale bit, because the core's answer toggle resets low and
a request level of 0 then reads as answered. The ECO runs on r45's final database.

The fix
-------

The core already holds a flop that is set by ``rst_n`` and cleared when the first snapshot after the
reset is taken (``answer_due``). Its inverse, the fresh level, goes to the TAP, where a two-stage
synchroniser on ``tck`` (``u_tap.u_fresh_sync``) is cleared by it at once and releases it on the second
``tck`` edge. The stale bit is the old one or'ed with the synchroniser's inverted output. No core
register changes, and the new crossing is a reset-type synchroniser. The fresh level rises one
``core_clk`` cycle before the held snapshot changes, which the two ``tck`` stages (200 ns) cover many
times over. The SDC needed no change: the existing ``core_clk`` to ``tck`` bound of 11.7647 ns and the
cut hold check cover the new path and its recovery check.

- ``eco/eco1_rtl.patch``: ``config_regs``, ``phdp_core``, ``phdp_chip`` and ``jtag_tap`` (15 lines).
- ``eco/eco1_bench.patch``: the run ``status_reset``, which the ``jtag`` run also takes, since sign-off
  takes twelve runs at most.

Bench
-----

``status_reset`` sets the packet error bit, brings the toggle low or high with every request answered,
and then captures STATUS and MBIST_STATUS with ``rst_n`` low, sweeps the capture over the first 15.5 core
periods after ``rst_n`` rises, and captures on the fourth ``tck`` rising edge after the first snapshot
load and 20 ``tck`` cycles later. Each capture is held to the interface note's release 1.2 text.

==========================  ===================================================
RTL                         ``status_reset``
==========================  ===================================================
base RTL, bench patch only  BENCH FAIL, 20 checks failed (``make eco1-bench-base``)
patched RTL                 BENCH PASS, 1.4 s (``make eco1-bench``)
==========================  ===================================================

On the base RTL every capture with ``rst_n`` low fails, for example ``STATUS 0000000000000004 captured
with rst_n low, toggle low, expected stale with 0000000000000005 from before the reset``, and so do the
captures 0 to 14 core periods after the release with the toggle low. With both patches every one of the
fifteen bench runs passes (21.6 s in all).

Hand-made mutants of the new logic, each on a copy of the patched RTL:

==================================================  ========================================
Mutant                                              Caught by
==================================================  ========================================
synchroniser reset tied high (the fix removed)      status_reset (20 checks)
fresh level taken from ``answer_due`` itself         status_reset, jtag, resets, reset crossings
stale or'ed with ``fresh`` instead of its inverse   status_reset, jtag, resets, reset crossings
synchroniser cleared by ``trst_n``                  status_reset (20 checks)
one stage instead of two                            status_reset (1 check, 14 core periods after the release)
stale from the fresh level without synchroniser     status_reset (11 checks)
==================================================  ========================================

The one-stage mutant is caught only where the ``tck`` edge before the capture falls between the core's
release of the synchroniser and the load, which the sweep reaches at the bench's core_clk period. The
bench found two things that the interface note now states: in release 1.1 the first two ``tck`` edges
after ``rst_n`` falls also show the old snapshot without the stale bit whatever the toggle, and a request
made in reset with the toggle high is held back until the first snapshot has answered.

Cone copy
---------

``eco/eco1_netlist.py`` takes the patched synthesis (``build/eco1/synth.v``, the base's own synthesis on
the patched RTL) and, for the 144 registers that read the stale flag (``u_tap.data_shift``,
``status_hold``, ``mbist_hold`` and the two new synchroniser stages), copies their fan-in cones into
r45's final database up to registers, pads and macros, whose names match. A gate whose function and
inputs, through buffers, equal a gate of the database is reused. Its edits go to a Tcl list that the ECO
stage replays after the incremental global route has started.

::

    ECO1 NETLIST changed registers 144, rewired pins 142, new registers 2
    ECO1 NETLIST new cells 301, reused gates 79, removed cells 363, touched nets 539

The 363 removed cells drove nothing once the new cones were in: 266 gates, 63 hold delay cells and 34
placement buffers of the old cones. Sign-off's ``equiv`` and ``structure`` passed on the edited netlist
before any placement (20 s and 7 s).

Place and route
---------------

``eco/eco1.tcl`` replays the removals before the incremental global route starts (with a net destroyed
under it, its update crashed with signal 11 in ``updateDirtyRoutes``) and the rest after. The new cells
start at the mean of their nets' placed pins, the five new nets over the fanout of eight get the
placement stage's buffer trees (39 buffers; synthesis leaves 106 loads on one select net), and the
legaliser moves only the new cells (no start cell moved). The two new flops take the clock leaf of the
nearest start flop on ``tck`` (``u_tap.u_answer_sync.stage_second``, 10.9 and 57.7 um away).

The incremental global route found the TAP's channel full. Without ``-allow_congestion`` it added the
nets through the overflowed cells and routed again, about a minute a round, for up to 30 rounds; with it
three cells stayed over (Metal3 2, Metal5 1) and the detailed router cleared them (0 markers after the
eighth round). The guides came out long, 509,738 um for nets whose half-perimeter is 91,018 um. A probe
with the layer adjustments at zero for the ECO's route, where every other wire is already drawn, found
no overflow and 260,733 um, but its detailed route left 2 markers after 20 rounds and rerouted 1,242
nets (sign-off's frozen check on it: no start cell moved, 340 cells added).

::

    ECO1 wires of 578 nets cleared
    [INFO GRT-0009] rerouting 573 nets.
    Total          2586045         63515            2.46%             2 /  0 /  3
    [INFO GRT-0018] Total wirelength: 509738 um

Repair
------

The first repair pass, the base's ``flow/eco.tcl`` on the ECO's own extraction, took slow setup from
-6.691 ns (the new cones' x1 gates on the long routes, across the ``core_clk`` to ``tck`` bound) to
+0.039 ns, with 127 cells resized, 87 long nets buffered at their drivers and 46 nets over the antenna
ratio given diodes. Its detailed route took seventeen rounds to reach 0 markers.

Sign-off's frozen and goal checks on that pass's database (r46 in the release clone):

=================  =========  ======================================================
Figure             Goal       r46 after the first repair pass
=================  =========  ======================================================
cells_added        600        440
cells_moved        0          13 (start cells that the repair resized, 53 in all)
nets_rerouted      1,200      1,916 (1,187 after the ECO's own route)
cells_removed                 363, all listed under ``[frozen] except``
=================  =========  ======================================================

The closing pass, the base's finishing pass, started from -2.645 ns on the first pass's extraction (the
first pass had repaired on estimates for its 87 new buffer nets), resized 22 drivers of nets over the
limits and mended hold, and ended at -0.133 ns (slow setup, the flow's own two-corner session), with 47
pins over the slew limit and 28 over capacitance in that session (the base's closing pass: 30 and 27,
the pads' outside pins and bond pads) and 2 nets over the antenna ratio after its route.

::

    TIMING eco1_closing_start slow setup wns -2.645 tns -86.744 hold wns 0.043 tns 0.000
    TIMING mended slow setup wns -0.133 tns -0.133 hold wns 0.124 tns 0.000
    ECO eco1_closing: 2 nets over the antenna ratio after the route

The base's ECO pass resizes any cell on a failing path, start cells among them, and the legaliser then
moves the resized start cells that no longer fit. With the start cells set dont_touch, ``repair_design``
stops with RSZ-3006 where a net that it buffers has a start cell's pin among its loads. Reverting the 53
resized start cells to their masters after the repair leaves slow setup at -0.050 ns and 177 pins over
the slew limit, so the ECO needs a repair of its own that buffers instead. The router moved 609 nets
beside the 578 that the ECO cleared, so the goal on rerouted nets also needs a route that keeps to the
ECO's nets. Neither was done in this run, so ECO 1 is not signed off.

Sign-off
--------

``make signoff-eco1 NUM_CORES=8`` in the release clone ran ``signoff/phdp_eco1.toml`` on the closing
pass's final files. The checks of the ECO's own function and logic pass: design and bench (17 items,
the ``jtag`` run with the status-reset checks among them), coverage, mutants (28 of 30 and 17 of 20
caught), gatesim, equiv and rtl against the patched RTL, structure, crossings (15 of 15, the fresh
level's reset-type synchroniser among them), constrained, sdc, exceptions and clocks, and so do LVS,
grid, IR, power, macros and placement. Routing is open only on the bond-pad item. The mutant draw put
none of its 50 mutants in the new logic, so the hand-made mutants above are what covers it. What fails
lies on the base's nets, which the base's ECO passes touched across the chip:

::

    FAIL  frozen       5 of 6 items passed
          fail placement: 34 changes: _24440_ (was 2109.12 2483.46 MY, is 2113.44 2483.46 R0), ...
    FAIL  antenna      0 of 1 items passed
          fail nets: 2 nets break an antenna rule: net9240 on Metal4 at wire9570/A (ratio 333.75, ...
    FAIL  electrical   13 of 37 items passed
          fail slew/func/slow_1p08V_125C: 9 pins over; worst wire9565/A 3.891 ns (at most 2.507), ...
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst hold13274/X 512.4 fF (at most 300), ...
    FAIL  slack        71 of 81 items passed
          fail setup/func/slow_1p08V_125C: -0.033561 ns (at least 0), u_core.u_halftone.lane[3]...
          fail hold/func/slow_1p08V_125C: -0.016686 ns (at least 0), ...u_nozzle_table.write_data[23]...
          fail removal/func/fast_1p32V_m40C: -0.004325 ns (at least 0), u_core.u_core_reset.stages[2]...

The verdict is SIGNOFF FAIL with 24 checks passed (DRC 0 markers, LVS clean), failed frozen, antenna,
slack, electrical and goals, and routing open on the bond-pad item. The goals and frozen figures at the
end: 459 cells added (at most 600), 34 start cells moved (0), 2,026 nets rerouted (at most 1,200), 363
removed, all under ``[frozen] except``, and 77 resized. The eight own checks other than power pass on
the ECO's files (four-state RTL and netlist, gated flops 96.45%, BSDL with 12-macro BIST on the ECO's
netlist, TopMetal2 spacing, scan shift through nine chains, clock slew, signals above Metal5, the
northeast square), and so does the floor plan check with its utilization from r45's placement. The
power check passes too: idle 12.0% and two-ink 41.8% of full load (5.386 and 18.804 of 44.965 mW).
``make signoff-eco1`` therefore ends with the sign-off's failure (exit 2). ``signoff run
signoff/phdp_eco1.toml --release`` was not run, since the ordinary run already fails.

The setup miss is on a lane-to-crossbar path and the hold miss at the nozzle table's data input, both
paths of the base, and the moved cells include drivers far from the TAP (``_36917_`` at 2,240 by 722 um),
which the closing pass resized as drivers of nets over its tightened slew limit. The base's ECO passes
repair the whole chip, which suits a build but not an ECO.

What the next attempt needs, from these figures:

- A repair that works only on the ECO's nets and paths and sizes only the ECO's cells: the base's
  cells set dont_touch stop ``repair_design`` (RSZ-3006), so the repair has to buffer the ECO's nets
  itself, for example with the placement stage's trees and delay cells at the ECO's own pins.
- A route that keeps to the ECO's nets. The probe at full capacity halved the guides' length but, routed
  to the end, rerouted 1,242 nets and left 2 markers after 20 rounds, so it does not do that by itself.
  Holding every other net's wiring as special wiring while the ECO's nets are routed is the next thing
  to try.
