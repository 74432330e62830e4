Clock tree: SRAM clocks ahead of their wrappers, gate drivers, skew not closed
=============================================================================

Runs r12 to r16, ``make cts`` on the r11 placement (``flow/cts.tcl``, about 1.5 minutes with 8 threads).

The stage
---------

- The SRAM clock pins leave their nets while the tree is built and hang afterwards on the root of their
  gated clock, each through a buffer beside its pin, so that every SRAM is clocked ahead of its wrapper.
- The tree builder crashed (signal 11 in ``LatencyBalancer::buildGraph``, "pad_head_clk has no output
  pin") while it balanced head_clk through the boundary cell and the pad that forward it. head_clk and its
  port copy are deleted for the tree; the head clock buffer then drives the 24 head registers in groups of at
  most seven through buffers of its own, and the boundary cell.
- Each clock gate drives one buffer beside it. The gate cell (``sg13g2_slgcp_1``) has the kit's weakest
  drive, and the crossbar's gate, loaded with the subtree's first buffer and the six bank SRAM clock
  buffers, had a 3.3 ns slew and 2.8 ns of delay.
- Leaves in clusters of eight (the kit's fanout limit), buffers every 250 um, balanced levels.
- The SDC is read again with ``clock_tree_built`` set (all clocks propagated) and with ``scan_enable_free``
  set, so that the shift paths from flop to flop are repaired for hold with the functional ones; then
  ``repair_design``, setup repair, hold repair with 0.05 ns of margin and detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slow setup / hold after the tree (ns)
     - Fast hold after the tree (ns)
     - core_clk latency, slow (ns)
   * - r12
     - buffers every 100 um, sg13g2_buf_2 to buf_8
     - -2.45 / -9.02
     - -5.88
     - up to 11.6 (bank wrappers)
   * - r13
     - buffers every 250 um, buf_4 to buf_16, balanced levels
     - -1.93 / -9.15
     - -5.35
     - 3.2 to 12.8 (skew report)
   * - r14
     - a buffer after every clock gate, SRAM clocks behind it
     - -1.64 / -5.12
     - -5.65
     - 1.8 to 9.8
   * - r15, r16
     - delay cells, then buffers, ahead of each branch off the trunk up to the latest branch's mean
     - -2.25 / -5.64, -2.03 / -5.17
     - -8.35, -7.88
     - not kept

r14 is the committed stage. After its repair (380 hold buffers, ``RSZ-0064`` unable to repair all hold
checks)::

    TIMING cts slow setup wns -1.246 tns -10.648 hold wns -3.413 tns -195.643
    TIMING cts fast setup wns 2.872 tns 0.000 hold wns -5.599 tns -385.189

    Clock core_clk
       8.86 source latency u_core.u_halftone.u_bank_xbar.channel_write$_DFFE_PP_/CLK ^
      -3.28 target latency u_core.u_halftone.u_bank_xbar.bank_enable$_DFF_PN0_/CLK ^

36,940 cells of 846,751 um2 (67.9% of the free rows, from 54.4% at placement); the scan chains still trace
through, with the hold buffers on their scan data pins.

SRAM clock lead over the mean arrival at each wrapper's registers, slow corner (design review DR-11 asks
for about 0.7 ns):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns)
   * - nozzle table
     - 0.67
   * - mask memory
     - 0.93
   * - ring memories 0, 1, 2
     - 1.08, 1.26, 1.14
   * - seam memory
     - 1.27
   * - banks 0 to 5
     - 1.79, 3.17, 3.10, 1.22, 2.49, 2.42

Cause of the open skew
----------------------

The registers sit behind up to three levels of clock gates (a unit gate, the bank gates, and the 222 gates
that synthesis added), and the tree builder builds and balances each gated net on its own. A path from the
crossbar's bank enable (3.28 ns) to its channel write register (8.86 ns) shows it: the trunk reaches the
crossbar's gate at 2.1 ns, and two more gates, their subtrees' long first wires and five buffer levels follow.
Balancing only the branches off the trunk (r15, r16) leaves the spread inside each branch and made the fast
corner worse, so it was dropped. Hold repair then refuses most fixes because they cost setup on the same
paths.

What is open
------------

- Skew: the tree needs the unit gates placed at the trunk with their subtrees balanced against each other,
  that is an own trunk to the unit gates (``clock_tree_synthesis -clk_nets`` on the nets below them) or
  latency targets per gated net; not done.
- SRAM leads of 1.2 to 3.2 ns on the banks and the seam: they hang on their gate's root, and the wrapper
  registers sit one or two gates lower. The leads should come from a tap point chosen by arrival.
- Global routing on the tree's database still overflowed after its first pass (the probe was stopped before
  its last iteration), and neither setup nor hold is met, so detailed routing has not started.

Runs r17 to r19: gate drivers under the tree, SRAM taps by arrival
------------------------------------------------------------------

The cause: the tree's own latency balancer (``CTS-0033``) ran for core_clk and inserted no delay buffers, and
``-balance_levels`` is obsolete in this OpenROAD (``CTS-0132``), so nothing balanced the gated nets against
each other. The buffer after each clock gate came in after the tree was built and balanced, as did the SRAM
taps on the gate roots. On r14's database the registers' slow-corner clock arrivals were, by the number of
clock gates above them:

.. list-table::
   :header-rows: 1

   * - Gates above the register
     - Registers
     - r14 min / mean / max (ns)
     - r19 min / mean / max (ns)
   * - 1
     - 1737
     - 1.89 / 4.69 / 7.48
     - 1.56 / 4.44 / 6.79
   * - 2
     - 5615
     - 2.41 / 5.23 / 9.75
     - 2.13 / 4.62 / 7.53

The spread within each level is as large as that between them: the gated nets differ by where the subtree
starts, not only by gate count.

r17 puts the buffer after each clock gate before ``clock_tree_synthesis`` (so the builder builds the
subtree from it), drops ``-balance_levels``, and hangs each SRAM on the net of its wrapper's
clock path whose slow arrival, plus 0.35 ns for the tap buffer, comes closest to 0.7 ns before the mean
arrival at the wrapper's registers. The bank SRAMs' tap buffers took more than 0.35 ns, so four banks were
clocked after their wrappers. r18 picks each tap a second time with the buffer's measured delay; banks 0
and 1 still lagged, since each tap followed the clock path of one wrapper register, the last one found, and a
bank's registers sit behind several gates. r19 follows the path of the wrapper register nearest the mean
arrival.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk skew (ns)
     - Latency in the skew report (ns)
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS / TNS (ns)
     - Fast hold WNS / TNS (ns)
     - Hold buffers
   * - r14
     - 5.78
     - 3.28 to 8.86
     - -1.246 / -10.65
     - -3.413 / -195.6
     - -5.599 / -385.2
     - 380
   * - r17
     - 3.84
     - 3.54 to 7.28
     - -2.441 / -14.07
     - -2.832 / -55.0
     - -5.549 / -126.9
     - 6009
   * - r18
     - 3.94
     - 3.08 to 6.92
     - -1.930 / -10.63
     - -2.832 / -55.0
     - -5.549 / -126.9
     - 5662
   * - r19
     - 3.78
     - 3.84 to 7.53
     - -1.476 / -7.91
     - -2.832 / -55.0
     - -5.549 / -126.9
     - 4348

All figures after the repair. Fast setup stays at +2.87 ns. The worst fast hold, in r14 as in r18, is on the
head outputs against the forwarded head_clk_port, where one session with both corners mixes the generated
clock's latencies; it is not a tree figure. Hold repair now goes through (4348 buffers in r19, against 380
in r14), and cell area is 849,382 um2 against 846,751.

SRAM clock lead in r19, slow corner (DR-11 asks for about 0.7 ns):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns)
   * - nozzle table
     - 0.99
   * - mask memory
     - 0.79
   * - ring memories 0, 1, 2
     - 0.83, 0.94, 0.76
   * - seam memory
     - 0.65
   * - banks 0 to 5
     - 0.75, 0.84, 0.76, 0.76, 0.81, 0.87

r19 is the committed stage: skew, hold and setup TNS are better than r14's, slow setup WNS is 0.23 ns
worse.

Still open:

- Skew of 3.9 ns. The gated subtrees are still not balanced against each other; next is the own trunk to
  the unit gates, with ``-clk_nets`` on every gated net, and ``insert_buffer -load_pins`` on the early nets.
- Slow setup -1.48 ns, and hold misses that repair could not fix (``RSZ-0064``).
