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
