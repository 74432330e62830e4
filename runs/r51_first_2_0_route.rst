r51: the first routed run of the 2.0 base
=========================================

r51 is ``make final NUM_CORES=8`` at b7d0efb in the development folder: ECO 1's RTL in the source, the
tree stage of E11 in r50 (``sg13g2_buf_8`` tree buffers, hold into head_clk repaired at the fast corner
alone, the SRAM clock lead aimed at 1.1 ns, the MBIST run flag free in the tree repair), and the ECO,
antenna and closing passes as release 1.2 ran them. ``make signoff NUM_CORES=6`` then built the GDS and
views and ran sign-off with ``--record`` and every own check on them. From the tree stage to the final
database took 54 minutes.

While sign-off was starting, a timestamp left by a reverted trial edit of ``flow/scan.tcl`` made make
build the floor plan, grid, placement and tree again at 6 threads. It was stopped during the tree stage,
before any later database was written. The new placement gave the same scan chains, byte for byte, and
the stages' dates were put back so that r51's route, ECO passes and final database were signed off as
they were. The floor plan, grid, placement and tree databases now in the folder are that rebuild's.

Sign-off
--------

SIGNOFF FAIL with 27 checks passed: clocks failed, routing is open on the bond-pad item as before, and
frozen, rebuilt, levels, faults and record do not apply. Every other check passed, equivalence, crossings
(the TAP's fresh-level reset among them), LVS, DRC with density, IR and the 17 bench runs included.

::

    FAIL  clocks       34 of 38 items passed, 2642 s
            fail slew/func/typ_1p20V_25C: 217.84 ps (at most 150),
                 u_core.u_halftone.lane[3].u_ed_lane.loop_column[2]$_DFFE_PP_/CLK; 3 of 7554 pins over

The three pins hang on net10224, which the long-wire buffer ``wire10224`` drives from 435 um away, beside
the next long-wire buffer 30 um from it. The clock wire repair measures a net as a whole, and the
placement estimate gave the net's pins under 140 ps at slow, where the routed net gives 218 ps at
typical. With ``sg13g2_buf_16`` in the tree, as in release 1.2, the same kind of branch had passed.

=============================  ================  ================
Figure                         release 1.2 (r45)  r51
=============================  ================  ================
setup, worst, slow             +0.045 ns          +0.115 ns
hold, worst, fast              +0.051 ns          +0.052 ns
clock-pin slew at typical      117 ps             218 ps (3 pins over 150)
placed cells                   37,887             38,034
hold cells (final)             2,669              2,344
cells on clock networks        3,787              3,763
pins behind the gates          48.9 pF            36.7 pF
wire behind the gates          85.2 pF            85.6 pF
sign-off power with pads       52.50 mW           49.80 mW
sign-off clock power           17.58 mW           14.97 mW
IR drop, VDD                   0.505%             0.433%
wire                           4.195 m            4.276 m
=============================  ================  ================

Sign-off's power is its whole-run average of the full_load test, pads included, at the typical corner.
The specification's ratios come from our own power check over the bench's windows, below.

Own checks
----------

The eight own checks and the floor plan check passed (``make checks``, beside sign-off). Our clock slew
check holds the tree's pins to their Liberty and SDC limits and passed; sign-off's 150 ps at the
registers' clock pins is the stricter one. The power check, over the bench's windows on the routed
netlist with the SPEF, typical corner, took about 100 minutes beside sign-off:

=================  =======================  =======================  ===========================
Figure             release 1.2 (r45)        r51                      2.0 target
=================  =======================  =======================  ===========================
full load          44.77 mW                 41.76 mW (-6.7%)         at most 40.3 mW
idle               5.29 mW, 11.8%           5.22 mW, 12.5%           at most 15% of full load
two-ink            18.68 mW, 41.7%          17.45 mW, 41.8%          at most 45% of full load
=================  =======================  =======================  ===========================

Full load came down by 3.0 mW, most of it in the tree buffers (sign-off's clock power 17.58 to 14.97
mW), but not to the target. The hold cells are 2,344 against a target of 700, the dummy loads still
404, and the placed cells 38,034 against 35,000.

After r51
---------

- The tree stage now gives clock pins over 350 um from their driver a buffer of their own after
  repair_design, which placed net10224's kind of branch apart on the same tree (E19 in r50); a routed
  run has still to show that the slew passes. The miss stands in ``signoff/pending``.
- The grid stage now leaves out the TopVia2 arrays over the supply pads (integration notes, the kit's
  full deck); the grid check finds both supplies connected on r51's floor plan, and no GDS with it has
  been checked by the full deck.
