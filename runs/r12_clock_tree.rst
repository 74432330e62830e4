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
