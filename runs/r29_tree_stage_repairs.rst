Tree-stage clock buffering, repair on the global route, and the r28 power ratios
================================================================================

Runs r29a, r29b and r30 rebuilt the tree and the route of the frozen netlist from r28's placement, to
move the ECO stage's fixes that need no reroute in front of the route. None of them went to sign-off.
Their timing figures come from our own STA sessions on each route's extraction (one corner a session,
the mission mode's SDC; the flow's view, not sign-off's, which read r28's slow setup 1.7 ns and slow hold
0.4 ns worse than the same session did). The same session on r28's route is given for comparison.

What changed, and why
---------------------

- The seam store's SRAM clock tap sat on its clock gate's own output net: 792 fF on the kit's weakest
  clock driver, 5 ns of slew and 3.5 ns of delay at the slow corner, which clocked the seam store's
  registers late and made r28's worst hold misses (-3.26 ns in sign-off). A gate's output net is no
  longer a tap candidate; the gate's driver buffer serves instead.
- The inverted tck (36 boundary update stages on one ``sg13g2_inv_1``) is split at the tree stage into
  groups of seven on an ``sg13g2_inv_4``, as the head clock is. A second run of the tree builder in the
  tree session stops on its delay tables (``CTS-0065``), so it is not used for this.
- r29a and r29b put the ECO stage's buffer every 300 um of clock wire in at the tree stage (670 buffers
  in 291 nets, with the link port tree held out: with it, the port registers' clock went from 3.7 to
  6.8 ns and link_credit read -4.15 ns at the tree stage). r29a also repaired slew, capacitance and
  setup on the global route's parasitics.
- The bscan bound from the link pins into the chain heads' scan inputs on core_clk counts the tester's
  20 ns input delay plus one core_clk period (31.7647 ns). On r28's final netlist and parasitics an STA
  session with the bscan SDC no longer shows these paths among the worst of core_clk (the worst is the
  link FIFO read side, -5.68 ns, as in func); sign-off was not run again.
- The ECO stage's last hold pass looked up each endpoint's cell by the timer's name, but the database
  escapes the brackets (``write_address\[4\]``), so every lookup failed and the pass added nothing in
  r28. It now takes the cell from the timer (``sta::sta_to_db_inst``). On r30's ECO repair below it
  still added nothing, so the lookup was not the only cause.

Routes
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Repair on the global route
     - Global overflow
     - Markers after detailed route
     - Antenna nets
   * - r28 (for comparison)
     - r28
     - no
     - 352
     - 13 (the same round limit)
     - 312
   * - r29a
     - clock wires buffered
     - yes (slow setup -4.08 to -1.04 ns at global-route estimates)
     - 1,002 before repair, 1,758 after
     - 2,406 (9 rounds, 124 min on 8 threads)
     - 289
   * - r29b
     - clock wires buffered
     - no
     - 1,002
     - 631 (9 rounds, 6 threads)
     - 276
   * - r30
     - r28's, with the tap rule and the inverted tck groups
     - no
     - 345
     - 18 (9 rounds, 38 min with the tree on 8 threads)
     - 277

In r29a, 1,805 of the 2,406 markers lie in the channel between the mask memory and bank 3 (x 1,400 to
1,600 um, y 1,000 to 1,200 um), where both macros' pins face each other; in r29b 610 of 631 lie in the
same channel and the one west of it. 12 of r28's 13 lay there too. Rerouting only the changed nets after the
repair (``global_route -end_incremental``), and ``repair_antennas`` after the global route, each ran
single-threaded in the global router's maze stage for over ten minutes without ending on this
congestion, and were stopped.

Timing on each route's extraction (ns; slow and fast corner each in a session of its own):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow (TNS)
     - Hold slow (TNS)
     - Setup fast
     - Hold fast (TNS)
   * - r28 route
     - -5.68 (-51.7)
     - -2.86 (-136.0)
     - 2.48
     - -0.78 (-174.8)
   * - r29b route
     - -7.24 (-103.7)
     - -0.42 (-18.4)
     - 1.31
     - -0.33 (-15.2)
   * - r30 route
     - -5.13 (-52.1)
     - -0.71 (-28.1)
     - 2.43
     - -0.69 (-92.3)

The worst setup paths in every route are the link FIFO's read side (output word register to the
taken pointer, through weak gates on long wires) and the link port (link_data[8] capture, credit),
which the ECO stage's repair on extracted parasitics targets. In r29b the worst hold misses moved
from the seam store's registers (-2.86 ns) to bank 3's SRAM data inputs (-0.42 ns). In r30, with r28's
tree otherwise, the worst slow hold is the head outputs (-0.71 ns, which the ECO stage's delay cells
target) and then the bank crossbar and bank 3's data inputs (-0.39 ns); slow hold TNS fell from -136.0
to -28.1 ns against r28. r30's 18 markers: 14 in the channel between the mask memory and bank 3, 3 in
the one west of it, one near the nozzle table (16 shorts, 2 spacing).

Decision: the clock-wire buffering stays in the ECO stage and the route stage repairs nothing; the
tap rule and the inverted tck groups stay in the tree stage (r30). The channel between the mask memory
and bank 3 is what limits routing.

ECO repair on r30's route
-------------------------

``flow/eco.tcl`` alone (6 threads; its reroute, the Makefile's second step, was not run this time) on
r30's route and extraction, both corners in one session (the flow's view, whose fast hold figures carry
the slow corner's latency on the divided clock)::

    TIMING routed slow setup wns -5.128 tns -59.106 hold wns -2.766 tns -75.927
    TIMING routed fast setup wns 2.433 tns 0.000 hold wns -5.445 tns -211.251
    TIMING repaired slow setup wns -1.997 tns -12.040 hold wns -1.010 tns -12.546
    TIMING repaired fast setup wns 2.463 tns 0.000 hold wns -0.982 tns -36.905

It put in 578 antenna diodes for the route's 277 nets, 836 clock buffers (300 um) and 116 delay cells in
front of the head output pads. The last hold pass found 27 endpoints under 0 at slow and 74 at fast and
added no cell: each was a port or had under 1.2 ns of setup slack. Not yet looked into further.

Power ratios on r28's routed netlist
------------------------------------

The gate-level two_ink run on r28's final netlist took 92 minutes under Verilator (5,533 s for 1.23 ms
of chip time), past the check's old one-hour limit; the limit for that run is now two hours. With
r28's extracted parasitics, at the typical corner::

    power idle: window from 5146.1 ns for 14000.0 ns; core 4.517 mW (cells and SRAMs), pads 3.180 mW
    power two_ink: window from 1080826.7 ns for 144556.0 ns; core 19.276 mW (cells and SRAMs), pads 7.004 mW
    power full_load: window from 177492.6 ns for 144556.0 ns; core 42.790 mW (cells and SRAMs), pads 13.558 mW
    PASS power idle/full_load: 10.6% (4.517 of 42.790 mW), limit 15%; routed netlist with SPEF
    FAIL power two_ink/full_load: 45.0% (19.276 of 42.790 mW), limit 45%; routed netlist with SPEF

Two-ink power is 45.05% of full load, over the 45% limit (37.0% on the synthesised netlist without
wires, an estimate). The clock tree, which runs at full rate whatever the inks, is the share that the
synthesised netlist did not have.

Layout picture of r30's route: ``runs/r30_route.png`` (``make picture PICTURE_STAGE=route``). The
channel between the mask memory and bank 3 is the middle one of the three horizontal channels dense
with routing (in red), at about y 1,100 um.
