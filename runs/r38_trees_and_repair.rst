Repair exceptions, link port tree and unit gate balance
=======================================================

r38 is a full build from synthesis with three RTL changes and a reworked tree stage. ``make
signoff`` on 8 threads started at 5faa0a1. Its ECO stage ran e0d67ef's script, with the two fixes that
the first trial pass called for, and its sign-off ran at d926e4f, which adds a link stall to the
bench's two_pages run. The files of the stages before the ECO stage are the same at all three. Trial
r38a ran the new tree and ECO stages on r37's power-grid database first (r37's RTL, 6 threads).
Figures marked "flow" come from the stages' own sessions, which load both corners; sign-off's come
from its own extraction, one corner a session.

What r37 left
-------------

Reset recovery read -2.14 ns at slow on 98 reset pins, through about 9 ns of delay cells on the core
reset tree. Hold repair put them there for removal checks into the head_clk registers (head data, fire
strobes) that were not real. With the slow and fast corners loaded in one session, head_clk carries the
slow corner's latency up to its divider at the fast corner as well. On r37's tree stage database the
same removal check read::

    two corners loaded   u_core.u_backend.u_fire_timer.head_fire[0]$_DFF_PN0_/RESET_B   -1.01 (VIOLATED)
    fast corner alone    u_core.u_backend.u_fire_timer.head_fire[0]$_DFF_PN0_/RESET_B   +1.95 (MET)

The tree builder had rooted the link port registers' net in the middle of the core, over the pad
ring's L, and reached them at 3.3 to 4.2 ns at slow, while the mean over every link_clk register, which
sign-off's port skew is measured against, sits near 2.1 ns (the FIFO array). Each capture register
then needed 10 to 11 delay cells on its input for hold (2.6 ns of clock at the fast corner against a
pad delay of 0.05 ns), and link_credit missed its output budget by 0.60 ns. The credit register sat in
the upper bank channel and its clock gate 2 mm away in the link band (524 ps of clock-pin slew at
typical).

The unit gates' subtrees are built one by one, and the units came out up to 2 ns apart at slow: the
MBIST controller at 4.1 ns, the bank collars at 6.2 ns. Hold repair put 2 ns of delay cells at the
root of the MBIST run flag for its paths into the collars, which cost 1.44 ns of setup into the
nozzle table's A_MEN. The head serializer's registers came 1.15 ns before the dot ring's that feed it.

Changes
-------

- ``constraints/phdp_repair.sdc``, read by the repair sessions only (tree and ECO stages), cuts the
  core reset's removal into head_clk registers and the head outputs' hold from the repair. The head
  outputs keep their own delay cells on the slow corner's figures in the ECO stage. r38 cut every
  core_clk to head_clk hold path; that hid the head gate's enable, which then missed hold at sign-off
  (below), and fcf46f7 narrows the cut to the reset.
- The link port registers leave the tree while the builder runs. Their own tree starts at a buffer
  beside the link_clk pad and runs through their groups (at most eight within 250 um) along each link
  edge, a trunk buffer and a leaf buffer at each group. Its root is delayed towards the mean over every
  link_clk register and the near leaves to the far ones (``flow/link_port.tcl``).
- The credit register, the registers behind its clock gate, the gate and its enable register are
  placed together at the free rows nearest link_credit's pad, at the west end of the upper bank
  channel (400, 2,578 um).
- Unit gates whose registers' mean slow arrival lies more than 0.3 ns before the mean over every
  core_clk register get delay buffers after the gate.
- Clock nets over eight loads are split into groups of at most seven (seven gate subtree roots with 16
  loads and the head gate's net with 24).
- RTL: the STATUS answer after rst_n (config_regs takes one snapshot after every core reset and
  answers the request level it saw), and unit gate enables for the crossbar, seam store, packet
  decoder and FIFO read side that follow their own accesses (two_ink duty of their gates 66% to 33% on
  the RTL). The bench's two_pages run stalls the link inside a job's rows 32 to 35 with both ring
  halves held, which kills the one new surviving mutant.

A trial that put placement estimates under the ECO session's extraction, so that the repair would see
the nets it makes, stopped on the first buffer insertion with EST-0104 (inconsistent parasitics
state). It was taken out again.

Tree stage
----------

.. list-table:: Tree stage, flow (slow setup and hold after repair, ns)
   :header-rows: 1

   * - Figure
     - r37
     - r38a (r37's RTL)
     - r38
   * - Setup WNS after the tree's repair
     - -0.86
     - +0.41
     - +0.14
   * - Hold WNS slow / fast after repair
     - -3.09 / -5.84
     - +0.055 / -0.079
     - +0.050 / -0.063
   * - Hold buffers of the tree stage
     - 2,391
     - 2,483
     - 1,805
   * - Port leaves (mean slow arrival)
     - 3.24 to 3.43
     - 1.72 to 1.89
     - 1.74 to 1.93
   * - Credit register
     - 3.65
     - 2.18
     - 2.20

The mean over every link_clk register was 2.07 to 2.13 ns. The unit gate balance put 93 buffers
behind 16 gates, and every unit but the crossbar (6.17 ns) ended within 0.3 ns of the core_clk mean
(5.19 ns). A trial that raised every unit to the crossbar instead (220 buffers) read -0.58 ns of setup
after the tree's repair, against +0.14, and was not kept.

ECO passes
----------

.. list-table:: r38's ECO passes (flow, slow corner, ns)
   :header-rows: 1

   * - Pass
     - Start setup (TNS)
     - Start slew / cap pins
     - Antenna nets in
     - Diodes
     - Cells touched
     - Repaired setup / hold
     - Antenna nets out
   * - 1
     - -1.85 (-28.5)
     - 123 / 72
     - 272
     - 564
     - 495
     - +0.007 / +0.079
     - 42
   * - 2
     - -0.95 (-1.6)
     - 51 / 45
     - 42
     - 65
     - 62
     - +0.137 / +0.082
     - 6
   * - 3
     - -0.69 (-1.0)
     - 36 / 35
     - 6
     - 7
     - 16
     - +0.183 / +0.083
     - 3

Global route had 4 overflow (r37 18); the route stage ended with 0 markers, and each pass's route too.
The port leaves stayed at 1.85 to 1.99 ns and the credit register at 2.36 to 2.44 ns on the passes'
extractions.

Each pass repairs on an extraction in which the nets it makes have no parasitics, so its own route
leaves new misses that only the next pass sees. repair_design also passes over some nets in every
pass, most of them from a weak gate in one channel across the seam store and ring memory 0 to the
link band (430 to 480 um with no row between). On r38a's third pass, a trial pass that buffers every
net still over a limit at its driver (17 sg13g2_buf_8) took the non-pad pins over the slew limit
from 25 to 4 and over the capacitance limit from 22 to 13, on our own STA of its extraction. fcf46f7
puts that step in every ECO pass and runs four passes.

Sign-off
--------

Sign-off on r38 (``make signoff``, 8 threads): the first groups in, before drc and lvs, read::

    OPEN  antenna      3 nets (net13236 on Metal4 at ratio 944)
    OPEN  electrical   36 slew and 26 capacitance pins at slow (worst fanout_tree_4_0/A 4.30 ns, wire13239/X 648 fF)
    OPEN  slack        setup -1.09 ns at slow (lane 3's slot into the crossbar's gather[59], 18 endpoints);
                       hold -0.73 / -0.46 / -0.30 ns (slow, typical, fast) at the head gate's enable
    FAIL  clocks       nothing fails under the pending row phdp:clocks:*: remove the row
    FAIL  crossings    the core's ready level into link_clk unlisted
    OPEN  routing      only the 70 bond pads on TopMetal2
    PASS  rtl, equiv, gatesim, bench, coverage, power, ir, grid, placement, macros, sdc, constrained

Clocks now pass: the link_clk port skew and the typical clock-pin slew are within their limits.
Recovery is met (+3.06 ns at slow). Synthesis merges the packet decoder's ready register with the
snapshot handshake's request_crossed[0], which also rises on the first clock after core reset, and
keeps that name, so the crossing was unlisted; fa1d6dd lists it under that name. The lane's path into
the crossbar carries about 8 ns of the tree stage's delay cells: lane 3's gate runs about 1 ns before
the crossbar's, and the hold repair chains delay cells on shared nets.
