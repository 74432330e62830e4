Wider lower bank channel, tree-stage clock buffering and the ECO reroute
=======================================================================

Runs r31 to r35 took the frozen netlist through the ECO stage's full reroute, found the lower bank
channel too narrow for it, widened the channel and then settled where the clock-wire buffering goes.
Timing figures come from our own STA sessions on each database's extraction, one corner a session,
with the mission mode's SDC (the flow's view, not sign-off's). r35 went on to sign-off.

ECO reroute on the old floor plan (r31)
---------------------------------------

The ECO stage's reroute of r30's ECO repair (antenna diodes, 836 clock buffers, head output delay
cells, repair on extracted parasitics) started from a global route with 1,136 overflow, against 345
for r30's own route. The detailed router went from 30,725 markers after its first round to 210 after
its 13th, where r30's route had 18 after nine, and was stopped.

The overflow sat in the lower bank channel where it meets the spine. Every global-route row of the
channel at x 1,346 to 1,433 um was over by two to five tracks::

    y  1094.4 x  1368.0 cap  27 use  30
    y  1101.6 x  1382.4 cap  27 use  31
    y  1159.2 x  1368.0 cap  29 use  34

All wiring between the east column's channel logic (mask unit, bank 3's port, the crossbar's east
side) and the spine passes through those rows, about 460 tracks, and the repair's new cells pushed
the demand about 50 over.

Wider channel (r32)
-------------------

The top bank row now stands on the core's top edge (no cell can be placed beyond it, so it needs no
halo) and the link band gives up 20 um, which widens the lower bank channel from 121 to 157 um. The
upper channel grows from 114 to 121 um with the grid snapping, and the third ring memory's channel
shrinks from 93 to 71 um, where no overflow was seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Floor plan
     - Global overflow
     - Markers after detailed route
     - Antenna nets
     - Setup slow (TNS)
     - Hold slow (TNS)
     - Hold fast (TNS)
   * - r30
     - 121 um lower channel
     - 345
     - 18 (9 rounds)
     - 277
     - -5.13 (-52.1)
     - -0.71 (-28.1)
     - -0.69 (-92.3)
   * - r32
     - 157 um lower channel
     - 18
     - 0 (8 rounds)
     - 266
     - -1.79 (-42.0)
     - -0.48 (-4.5)
     - -0.41 (-9.4)

Global placement's own overflow estimate fell from 75.0 to 63.0, the global route's wire from 5.28 to
5.06 m, and slow setup at placement went from -0.87 to +1.12 ns. The floor plan check and the early
sign-off run passed on the new placement (clean clone, ``make ci-flow early``).

Where the clock-wire buffering goes (r33 to r35)
------------------------------------------------

The buffer every 300 um of clock wire had been moved to the ECO stage because at the tree stage it
congested the old channel (r29b). With the wider channel we tried both places again.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock-wire buffering
     - Global overflow
     - Markers
     - Antenna nets
     - Setup slow (TNS)
     - Hold slow (TNS)
     - Setup fast
     - Hold fast (TNS)
   * - r33 route
     - tree stage (699 buffers)
     - 92
     - 0 (9 rounds)
     - 269
     - -1.74 (-28.6)
     - -1.03 (-30.3)
     - 2.51
     - -0.55 (-43.5)
   * - r34 ECO on r32
     - ECO stage (824 buffers)
     - 142
     - 0 (8 rounds)
     - 149
     - -4.98 (-138.7)
     - -2.54 (-184.5)
     - 0.73
     - -0.99 (-104.2)
   * - r35 ECO on r33
     - tree stage
     - 152
     - 0 (16 rounds)
     - 184
     - -7.02 (-42.9)
     - +0.10
     - -0.12
     - -0.04 (-0.1)

Buffers put into a balanced tree after routing shift its skews, and r34's full reroute left slow hold
at -2.54 ns (the job sequencer's group_from_bank register) and slow setup at -3.50 ns in core_clk (the
seam store's address registers). With the buffers in before the SRAM taps and the link port balance
are chosen, r35's hold is met at the slow corner and 0.04 ns short at the fast corner, and its worst
core_clk setup is -0.38 ns (the crossbar's channel_bank register).

r35's -7.02 ns is not a core_clk path. The ECO stage mends scan_shift hold at the chain heads' scan
inputs with delay cells (13 of them after link_data[0]), and the mission mode bounds the same path
from the link pins by the link crossing's 10 ns. The kit's scan flops check setup and hold on SCD
without a condition on SCE, so holding scan_en at 0 in the mission mode does not remove the check.
The two modes ask for a delay over about 5.5 ns and under about 4.9 ns on the same wire. Bounding these
inputs in the mission mode by the period of scan shift, the one mode that uses them, is the next change
(below).

ECO figures in the flow's view (both corners in one session) for r35::

    TIMING routed slow setup wns -1.744 tns -40.045 hold wns -2.906 tns -89.444
    TIMING repaired slow setup wns 0.006 tns 0.000 hold wns -5.038 tns -96.646
    TIMING mended slow setup wns 0.006 tns 0.000 hold wns -2.794 tns -65.485

The last hold pass now prints what it passes over. In r35 it added 59 delay cells at the slow corner
and then stopped with 33 endpoints under 0 at the slow corner and 74 at the fast corner, each with
under 1.2 ns of setup room: the boundary register's input capture stages for the link pins (hold
-1.2 to -2.8 ns under the repair's EXTEST addition, setup room 0.05 to 1.2 ns against the link
crossing's bound) and, at the fast corner, the head serializer's output registers, whose fast figures
in this session carry the slow corner's latency on the divided clock.

Antennas after the reroute
--------------------------

The ECO stage places its diodes for the nets that broke the rule on the route it repairs (617 diodes
for r33's 269 nets); the full reroute then lays new wires, and r35 ended with 184 nets over the ratio
(r34 149). On r34's ECO database, ``repair_antennas`` after the detailed route put in 832 diodes in
three rounds in 54 seconds, but the detailed router that followed routed the whole design again (all
124,583 vertical wires in track assignment, over ten minutes a round on 4 threads) and was stopped.
Antenna repair on the ECO stage's global route, before its detailed route, is the next thing to try
now that the global route is no longer congested.

Sign-off of r35
---------------

``make signoff`` on r35's ECO database at c4536fa (8 cores; the database itself was copied from the
run above, whose scripts match c4536fa apart from comments). The sign-off run took about 61 minutes
and ended ``SIGNOFF OPEN``: 21 checks passed, and rtl, routing, antenna, drc, lvs, slack, clocks and
electrical are open, each with its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (route, no ECO stage)
     - r35 (ECO stage)
   * - func setup, slow
     - -7.38 ns (link FIFO read side)
     - -7.41 ns (chain heads' scan inputs); -0.53 ns elsewhere
   * - func hold, slow and fast
     - -3.26 and -0.69 ns
     - +0.08 and -0.015 ns
   * - scan_shift hold, slow
     - -5.98 ns
     - -0.40 ns
   * - bscan setup and hold, slow
     - -11.45 and -3.26 ns
     - -1.14 and -2.54 ns
   * - router violations
     - 15
     - 0
   * - antenna nets
     - 312
     - 184
   * - DRC markers, LVS shorts
     - 1, 2
     - 2, 1
   * - link_clk port skew, slow
     - 1.32 ns
     - 1.59 ns
   * - clock pins over their slew limit (own check, slow)
     - 3
     - 0
   * - IR drop, full-load workload
     - 0.55%
     - 0.47%
   * - full-load power, typical, with pads
     - 50.8 mW
     - 54.0 mW

Our own checks beside it passed except two: the TopMetal2 spacing (below) and the two-ink power
ratio. With r35's SPEF at the typical corner::

    PASS power idle/full_load: 13.2% (6.105 of 46.281 mW), limit 15%; routed netlist with SPEF
    FAIL power two_ink/full_load: 46.7% (21.628 of 46.281 mW), limit 45%; routed netlist with SPEF

against 10.6% and 45.0% on r28. The part of the power that runs whatever the inks grew from 4.52 to
6.11 mW at idle. A breakdown by instance (OpenSTA, the same VCDs) gives the 943 long-wire buffers,
most of them the tree stage's clock-wire buffers, 2.3 mW at idle, 4.5 mW in two-ink printing and
6.4 mW at full load; every clock pin now meets its slew limit, which is what they were put in for.

The LVS short, the five TopMetal2 shorts of the routing check, both DRC markers (Pad.fR_TM2) and the
one miss of our TopMetal2 spacing check have one cause::

    5 shorts: VDD to link_data[0] on TopMetal2 at 105.000 3005.490 um, IOVSS to VSS on TopMetal2 at
    159.750 2996.000 um, ...
    tm2 spacing: 3.000 um at (36.40, 2998.98) to (148.50, 3001.98)

The grid script found the notch's west edge as the end of the rows that reach the core's top. With
the top bank row on the core's edge no row reaches it, the edge came out at 0 (``NOTCH core corner at
0.00 2989.98``), and the ring's legs round the notch ran from the die's west edge across the pad ring.
The script now takes the edge from the floor plan's blockage over the northeast corner, which puts the
legs back where r30 had them (``NOTCH core corner at 2166.00 2989.98``; the rows gave 2165.76). r32 to
r35 all carry the fault, since it comes in at the grid stage.

The func and mbist setup miss is the scan-input conflict above. The mission, MBIST and boundary-scan
SDCs now bound the eight core_clk chain heads' scan inputs, through the scan-in buffers (each of which
drives its chain head alone), by the scan shift period of 50 ns in place of the link crossing's 10 ns.
A false path there was tried first: sign-off's constrained check fails a crossing that a false path
cuts (``link_clk to core_clk: no bound on the paths to ...SCD``), so the bound stays a maximum delay. On
r35's database an STA session with the new SDCs reads func slow setup -0.38 ns (TNS -1.80) and bscan
slow setup -0.38 ns. Both fixes change stage inputs and wait for a run from the grid stage and a
sign-off.

Run of the fixed flow (r36)
---------------------------

r36 ran the flow of 8aa2a33 (both fixes) from synthesis to the ECO stage on 8 threads: route stage 90
global overflow and 1 marker after nine rounds, ECO stage 461 diodes, 133 head output and 129 hold
delay cells, reroute 184 overflow and 0 markers after twelve rounds, 173 antenna nets. The grid script
reports ``NOTCH core corner at 2166.00 2989.98``, and our TopMetal2 spacing check passes on its GDS
(``PASS tm2 spacing: no line within 5.0 um of a line wider than 5.0 um over more than 50 um``).
A sign-off run of the timing, constraint, routing, antenna and LVS groups alone (``--only``, its own
folder) read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, typical, fast (ns)
     - Hold slow, typical, fast (ns)
   * - func
     - -1.76, +1.22, +2.49
     - -0.04, +0.004, -0.10
   * - scan_shift
     - 18.57, 26.71, 31.17
     - -1.09, -0.67, -0.42
   * - mbist
     - -1.86, +1.22, +2.49
     - -1.09, -0.67, -0.42
   * - bscan
     - -1.76, 3.66, 5.85
     - -3.25, -2.08, -1.40

The chain heads' scan inputs no longer show; the worst func setup is the seam store's write_byte
register from lane 0 (-1.76 ns) and the packet decoder from the link FIFO (-1.60 ns), against -0.53 ns
on the same kind of paths in r35, so the reroute's spread from run to run is over a nanosecond.
The routing check found no short (r35 had five, at the notch legs); its one open item is the 70 pad
nets on TopMetal2. The LVS run had not ended when this record was written, and r36 was not taken
through DRC, the rest of the sign-off or our power runs.

Runs
----

r32 and r33 ran the route stage on 4 threads side by side, r34's ECO on 8 and r35's on 7; their
databases come from the scripts of e7fa959 and c4536fa (r33 and r35 with the tree-stage buffering),
apart from comments. r31's log and r30's databases are kept outside the repository.
