r47 and r48: ECO 1 by net substitution
======================================

r46 built ECO 1 by copying the fan-in cones of the 144 registers that read the TAP's stale flag into r45's
final database, and repaired the result with the base's ECO passes. The copy brought 301 cells and 578
nets, and the passes resized and rerouted base cells and nets across the chip, so the frozen check and
the goals failed (34 start cells moved, 2,026 nets rerouted). r47 keeps the RTL and bench patches and the
design of the fix (``runs/r46_eco1_status_reset.rst``), and changes how the patch reaches the database.

Cause
-----

The patch changes one term, ``stale = outstanding || request_again || !fresh``, but stale selects between
the held and the live snapshot for every bit of STATUS and MBIST_STATUS, so the next state of all 142
data pins changes. A cone copy that stops only at registers must rebuild all of them, and the patched
synthesis shares almost no gate with r45's (79 of 380). What the database needs is the new stale flag on
the old flag's loads.

Fix
---

``eco/eco1_netlist.py`` now simulates both netlists on the same 8,192 random patterns at every register,
pad, macro and port, matched by name (and, for registers that synthesis numbers itself, by the public name
of the net they drive), with the test ports held low as the functional mode holds them. A net's pattern
word stands for its function.

1. With the two new registers' outputs held at 1 (the synchroniser released), every one of the 18,569
   compare points of the patched netlist equals the database's, which shows that the patch adds nothing
   else.
2. Walking out from the new registers, each patched bit whose held-value word exists in the database as a
   net is tried as the patch point. Of that net's loads, through its buffers, the pins that reach only the
   142 changing compare points move to a copy of the bit's cone, and pins that reach none stay. The first
   point for which every compare point then equals the patched netlist is taken.
3. The cone of the patch point is copied down to nets whose words the database has, and a final
   simulation of the edited database must match the patched netlist at every compare point.

::

    ECO1 NETLIST 18569 compare points, 222 clock gates and registers without a twin, new registers held at 1, 142 compare points change
    ECO1 NETLIST patch point _28229_, roots _17054_, 4 pins move
    ECO1 NETLIST new cells 5, rewired pins 4, removed cells 0, touched nets 10

The old stale flag (``_17054_``) keeps one load, the logic of ``request_again``, which the patch does not
change, and its four placement buffers now take the new NAND. The fresh level needs no gate: synthesis
maps ``answer_due``, which rst_n sets, onto a flop that clears and holds its inverse, so the flop's own
output is the fresh level. The synchronisers take it from the end of the hold delay chain that r45
already has on that net, beside the TAP (the flop lies about 40 um away). The final check of step 3 failed on the first try with all 142 changing points different, because the new
registers' words were keyed by name in one netlist and not the other, which shows that it can fail.

``eco/eco1_repair.tcl`` replaces the base's two ECO passes. On the route's extraction it checks the ECO's
nets for antennas and for slew and capacitance, and every path through a new cell's output at both
corners. Only new cells are sized, a start cell's net gets a buffer for the ECO's own loads only, and a
hold miss gets a delay cell in front of the first new cell's input on the path. A probe with the slew limit
at 0.3 ns and 0.5 ns of hold uncertainty on tck went through every branch (one NAND sized up, one buffer,
two delay cells, placement with the start cells locked, route to 0 markers); its first version crashed with
signal 11 because path objects were read after the procedure that found them had returned.

Results
-------

``make signoff-eco1 NUM_CORES=8`` in a fresh clone of 061f156, with r45's database from release 1.2's
base run copied in and given new dates, built the ECO, its GDS and views in 7 minutes (synthesis to
final GDS) and ran sign-off with ``--record`` and every own check.

::

    [INFO GRT-0009] rerouting 10 nets.
    [INFO GRT-0018] Total wirelength: 900 um
    ECO1 REPAIR 0 of the ECO's nets over the antenna ratio
    ECO1 REPAIR 0 of the ECO's nets over the slew or capacitance limit, 0 buffered
    ECO1 REPAIR 0 new cells sized up, 0 delay cells

The detailed route left 33, 28, 15 and then 0 markers. Sign-off passed every check except those whose
only failure was a row of r46's misses on the pending list with nothing left under it (frozen placement,
antenna, electrical, slack and the two goals), and routing stayed open on the bond-pad item. Every own
check passed, the power check with idle 11.8% and two-ink 41.7% of full load. The rows were removed
(4d5bef2). ``signoff run signoff/phdp_eco1.toml --release`` on r47 (its own output folder) gave SIGNOFF
FAIL with 30 checks passed, failing only routing on the bond-pad item, as the base's release run does.

r47 rerouted one tck leaf for nothing: the netlist step hung each new register on the first leaf of its
clock, whose wire the ECO stage cleared, and the ECO stage then moved the register to the nearest leaf.
The netlist step now leaves the clock pin to the ECO stage (8daf27f). r48 is ``make signoff-eco1
NUM_CORES=6`` in a fresh clone of 8daf27f, set up as for r47: the ECO rebuilt in the same way (9 nets
cleared, 10 rerouted by the global route, 30, 28, 15 and 0 markers), and sign-off gave SIGNOFF OPEN with
29 checks passed and only the bond-pad item open. Every own check and the floor plan check passed, and
``make signoff-eco1`` ended without a failure. The power check took 112 minutes beside the release run of
r47 and a CI run.

::

    PASS  frozen       5 of 5 items passed, 152 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN phdp_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

==========================  ===========  =======================  ===============  ===============
Figure                      Goal         r46                      r47              r48
==========================  ===========  =======================  ===============  ===============
Cells added                 at most 20   459 (goal then 600)      5                5
Start cells moved           0            34                       0                0
Nets rerouted               at most 100  2,026 (goal then 1,200)  17               16
Cells removed, resized                   363, 77                  0, 0             0, 0
Setup at slow, every mode   met          -0.034 ns                +0.045 ns        +0.045 ns
Hold, every mode            met          -0.017 ns                +0.051 ns        +0.051 ns
Slew, capacitance, antenna  clean        11 pins, 2 nets          clean            clean
DRC, LVS                    clean        clean                    clean            clean
IR drop on VDD              1.6%         0.506%                   0.505%           0.505%
Power with pads                          52.68 mW                 52.50 mW         52.50 mW
Placed cells, wire                       38,110, 4.38 m           37,892, 4.195 m  37,892, 4.195 m
Idle, two-ink power         15%, 45%     12.0%, 41.8%             11.8%, 41.7%     11.8%, 41.7%
==========================  ===========  =======================  ===============  ===============

r45's setup and hold at sign-off were +0.045 ns and +0.051 ns, so the ECO costs neither.

The goals of 600 cells and 1,200 nets were set from r46's cone copy; the new ones were set from this patch
before its route (5 cells and 10 nets, with room for 15 repair cells and 90 moved neighbours). Of r48's 16
rerouted nets (our comparison of the two DEFs that the frozen check wrote), 5 are new, 5 are base nets
whose pins the ECO changed, and 6 are neighbours that the detailed router moved, one of them the root net
of a gated clock tree (``clknet_0_clock_gate_driver_87_net``). r47's 17 were the same with the first tck
leaf besides.

What was not checked: sign-off's mutant draw again put none of its 50 mutants in the new logic, so the six
hand-made mutants of r46 are what covers it; rtl's comparison rests on 20,000 random cycles for one of its
25,863 points (``u_tap.mbist_hold[14]``). The simulation words are no proof by themselves; equiv, rtl and
structure on the final netlist are.
