# Vanadinite-PHDP

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels and configuration packets from the printer's main controller over a 32-bit
forwarded-clock link, halftones them with four-level Floyd-Steinberg error diffusion on four
lanes, applies per-pass weave masks and moves the dots of failed nozzles to another pass, and
streams 2-bit drop codes to the head on 20 serial lanes with four fire strobes. It is one flat
level, `phdp`, in IHP SG13G2 at an 85 MHz core clock, with 12 SRAM macros and 91 pads.

![Routed chip of r60, the current layout](runs/r60_layout.png)

The current layout, r60, is what a clean checkout of cb8b5c4 builds at eight threads on this machine (how
it was built: `runs/r60_electrical_stage.rst`). Its sign-off gives no verdict yet: when r60 was recorded every sign-off check but DRC had finished, 26 passed and the routing check open on its bond-pad item alone (a limit of the command, with our own check standing in), and DRC was still running, so r60 is not signed off. Setup and hold are met
in every mode at every corner (+0.229 ns setup at slow, +0.049 ns hold at fast), every pin is within its
slew and load limits at every corner in every mode, the fire strobe follows its encoder edge within
5.89 core cycles at the pins at slow, and the own checks other than power pass (10 of 10 and the floor plan check; the power check had not finished).

r57, an earlier layout, is a new run of the 2.0 base from a clean checkout of fc95f54, with three RTL
faults mended (strobe timing writes during a column, an assertion across `rst_n`, the reserved seam word
after a forwarded row) and the fire strobe bound measured at the pins, and with four stages after the
head output stage that mend on its route what r53's sign-off found. Its sign-off, at e440285, gave
SIGNOFF OPEN, which is not a pass: 28 checks passed and only the routing check's bond-pad item open (a
limit of the command, with our own check standing in), as release 1.2 did. A clean build of its flow
does not keep its loads under their limits on every machine.

Release 1.2 is ECO 1 on release 1.1's database: the STATUS capture
after a core reset, mended as a functional ECO on the routed chip, and a GDS fill that leaves the
northeast square to the analog group. The base's sign-off, with the new fill, gives SIGNOFF OPEN with 28
checks passed and only the routing check's bond-pad item open (a limit of the command, with our own check
standing in), and every own check passes, the new northeast-square check among them. ECO 1 adds 5 cells,
moves no cell of the base and reroutes 16 nets, and its sign-off gives SIGNOFF OPEN with the same single
item open, with every own check passing on its files. Setup and hold are met in every mode and at every
corner, on the base and on ECO 1 alike (+0.045 ns setup and +0.051 ns hold at worst), and idle and two-ink
power are 11.8% and 41.7% of full load on both (limits 15% and 45%).

The flow repairs on the parasitics that sign-off times. Sign-off extracts with the kit's one set of rules
and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the flow writes its
slow and fast SPEFs the same way. The ECO stage runs three full passes and two that only resize cells and
mend hold, so that no net of the final route was sized without its wire. Each pass routes again every net
whose cells it added, resized or moved, diodes included. An antenna stage then routes again each net that
is still over the antenna ratio, and a closing pass repairs on that route (on r45 neither found anything
to do). A last stage takes every head output's hold delay cells out and puts back, in a session of the
fast corner and then one of the slow corner, as many small ones as bring each output's hold slack over
0.2 ns there, since with both corners loaded the passes read these outputs' hold about 3 ns short, on the
path from the encoder edge to the strobe pins. A mend stage then works on that route in a session of the
slow corner alone, as sign-off times it. It gives a tie cell of its own to each group of constant pins
that a far tie cell drives over the slew limit, swaps a chain's first or last register for one nearer the
mean core_clk arrival where the chain begins or ends more than 1.2 ns from it, moves a boundary register
whose leaf lies far away to a nearby leaf of the same gate, and repairs setup with a 0.15 ns margin. A
fast hold stage, in a session of the fast corner alone, puts a delay cell before each endpoint that the
mend left under 0.03 ns of hold slack, and a slew stage, at the slow corner again, buffers each net with
a pin over its slew limit, with the cells' limit taken 10% tighter and the SRAM pins held 10% under the
SRAM views' tightest limit, and each net whose driver's load is over 90% of that pin's own
max_capacitance, and then runs antenna rounds on its route. A buffer that takes a net's far gates takes
the net's antenna diodes with them. A slow hold stage, the fast hold
stage's script in a session of the slow corner, then puts a delay cell before each endpoint that the
slew stage's route left short of hold. Every route moves wires beside the ones it lays, so an electrical
stage then reads loads, slews and hold at the slow corner again and mends them in rounds, with the slew
and hold stages' margins, each round on an extraction of the round before, until a reading finds nothing
to mend: no route follows the last reading. The tree stage builds the link port registers' tree from the link_clk
pad, brings the unit gates' trees towards the mean core_clk arrival and delays the scan chain ends that
come early, and in the RTL the crossbar, seam store, packet decoder and FIFO read side are clocked only
on cycles with work.

## r60: loads, slews and hold read again after the last route

Clean builds of 4c6cecf failed sign-off's electrical check, 25 of 37 items: the slew stage read loads and
slews once, before its own route, and that route lengthened nets that it had not buffered
(`wire13689/X` at 365.1 fF against 300 fF at slow). The electrical stage now reads loads, slews and hold
at the slow corner after the slow hold stage and mends them in rounds, each on an extraction of the
round before, until a reading finds nothing to mend. In r60 its first reading found 9 nets (`wire13689/X`
and the bank 3 error-row SRAM's `A_BIST_ADDR[1]`, the two pins over their limits, among them) and its
second nothing. `make check-electrical` reads every pin's load and slew at each corner in each mode on
the final database with the flow's extraction; on the slow hold stage's database it fails on the same two
pins, and on the final one it passes.

| r60 figure | Limit | r60 |
|---|---|---|
| Sign-off | SIGNOFF PASS | not finished at landing: 26 checks passed, routing open on the bond-pad item alone (`signoff/pending`), DRC still running |
| Setup at slow, every mode | met | +0.229 ns (func, mbist, bscan); scan_shift +28.42 |
| Hold, every mode | met | +0.049 ns at fast and typical, +0.089 slow |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within its limits (electrical 37 of 37); `make check-electrical` passes at every corner in every mode |
| Clocks (port skew, clock-pin slew) | sign-off's limits | 38 of 38 |
| Fire strobe, pin to pin at slow, typical, fast | 6 core cycles | 5.89, 5.55, 5.37 (`make check-fire-strobe`) |
| Its physical part at slow | one core period, 11.765 ns | 10.469 ns (input side -1.832, output side 12.301 at `head_fire[2]`) |
| Bench, coverage, mutants, gatesim | pass | 17 bench items, coverage 3 of 3, mutants 2 of 2, 24 gatesim items |
| Equivalence, rtl, crossings, IR, antenna, grid, macros | pass | pass (equiv 6 of 6, rtl 7 of 7, crossings 15 of 15, IR 2 of 2, antenna 1 of 1, grid 11 of 11, macros 15 of 15) |
| DRC, LVS | clean | DRC not finished at landing; LVS 27 of 27 |
| Full-load power, cell area | reported | sign-off's power check passed, 5 of 5; its figure and the cell area are written with the run's record when sign-off ends, and are not in this table |
| Power check (idle, two-ink shares) | 15%, 45% | not finished: the two-ink bench run was still going after 65 minutes beside sign-off (full load took 41 minutes) |
| Own checks | pass | 10 of 10 (x-propagation, gating 96.46%, BSDL, TopMetal2, scan shift through the nine chains, clock slew, top layer, northeast square, fire strobe, electrical) and the floor plan check; the power check had not finished |

The run's figures are in `runs/runs.csv` (rows r60-electrical and r60-signoff); `runs/signoff.csv` still holds r59's record, since r60's sign-off had not ended.

## r57: three RTL mends, the fire strobe at the pins, and the last misses mended on the route

r57 is r53's layout, a clean build of fc95f54 from synthesis, with the mend, fast hold, slew and slow hold
stages run on its routed database, and sign-off with `--record` and every own check run again at e440285
(`runs/r53_fault_mends.rst`, `runs/r54_mend_stage.rst`).

- Strobe timing writes. A FIRE_WIDTH or FIRE_SPACING write decoded while a column's strobes were under way
  moved them, so `head_fire[0]` could rise again with no encoder edge and the other strobes twice or never.
  The fire timer now keeps each column's width and spacing from its fire, and the interface note says that
  a new strobe timing applies from the next fire. The `resets` run writes 5 old and new pairs at 3 points of
  the strobe span and checks every strobe at the pins; it failed all 15 writes on the old RTL.
- Edge-to-fire assertion across `rst_n`. Its guard now asks for `core_rst_n`, as the other one does, and
  the `resets` run drops `rst_n` between a detected edge and its fire, which stopped the old RTL on the
  assertion. The other assertions of the RTL carry the guard or check only registers that the reset clears.
- Reserved seam word after a forwarded row. A job that takes row -1 from the lanes (N = 1 after the
  full-band job of the same ink and tile) now copies its corner into word 256 from the lanes too. The new
  case `n1_seam_word` in the `one_tile_n1` run failed on 28 columns of two passes with the old RTL.
- Fire strobe at the pins. `make check-fire-strobe` adds the `enc_pulse` pad and wire to the synchroniser
  (less its clock arrival) and the strobes' delay from the `core_clk` pad through the divider, the head
  clock tree, the strobe flops and the pads into 5 pF, at every corner, against the one core period that
  the RTL's five cycles leave. It failed at slow on the development build r52 (12.987 ns, 6.10 cycles), on
  the five delay cells that the ECO passes had put before each strobe pad, and the head output stage
  above mends that.
- Last misses. r53's sign-off failed on slew at the mask memory's BIST mask pins (a far tie cell through a
  long-wire buffer), setup 0.122 ns short at slow, and port skew at a chain's tail, a chain's head and one
  boundary register. The mend stage clears them (r54), and the slew stage clears the two slew misses that
  the mend's route brought on two long wires nearby (r55). The slew stage's own route then raised one
  SRAM data pin over its limit (0.605 ns against 0.595), and the stage now holds the SRAM pins 10% under
  it (r56). Its buffers then left two SRAM pins short of hold (-0.048 ns at slow), and the slow hold stage
  puts a delay cell at each (r57).

| r57 figure | Limit | r57 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, routing open on the bond-pad item alone (`signoff/pending`) |
| Fire strobe, pin to pin at slow, typical, fast | 6 core cycles | 5.89, 5.55, 5.37 (`make check-fire-strobe`) |
| Its physical part at slow | one core period, 11.765 ns | 10.479 ns (input side -1.819, output side 12.298 at `head_fire[2]`) |
| Setup at slow, every mode | met | +0.228 ns (func, mbist, bscan); scan_shift +24.23 |
| Hold, every mode | met | +0.048 ns at fast, +0.093 slow, +0.051 typical |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within its limits (electrical 37 of 37) |
| Clocks (port skew, clock-pin slew) | sign-off's limits | 38 of 38; clock-pin slew 120.7 ps at worst, against 150 |
| Bench, coverage, mutants, gatesim | pass | 17 bench items (41.6 s of RTL simulation), lines 99.4% and branches 97.2%, mutants 93.3% and 85.0% (control), 24 gatesim items |
| Equivalence, rtl, crossings, IR, antenna, grid, macros | pass | pass (crossings 15 of 15; IR 0.45%, 5.45 mV) |
| DRC, LVS | clean | 0 markers counted; LVS 27 of 27 |
| Full-load power | reported | 50.9 mW at typical, pads included (sign-off's power check) |
| Placed cells, cell area | about 32,000 | 38,283 placed; 826,290 um2 |
| Power check (idle, two-ink shares) | 15%, 45% | 12.1% and 41.8% (5.208 and 17.922 of 42.915 mW, cells and SRAMs, typical, routed netlist with SPEF) |
| Own checks | pass | 9 of 9 (x-propagation, gating 96.46%, BSDL, TopMetal2, scan shift through the nine chains, clock slew, top layer, northeast square, fire strobe) and the floor plan check |

The run's figures are in `runs/runs.csv` (row r57-signoff), and the run record is
`runs/r54_mend_stage.rst`.

## Release 2.0 base

Release 2.0 is a new base with ECO 1 in its RTL and the clock network's power, area and hold cells
recovered. The recovery is deferred, and the targets below stay unmet. What has landed so far:

- ECO 1's RTL change is in `rtl/`, and the interface note describes its STATUS capture after a core
  reset as the base's behaviour. The locked testbench with ECO 1's `status_reset` run passes all 17
  sign-off bench items on this RTL.
- In test mode the TAP's fresh-level synchroniser is no longer cleared by the core's `answer_due` flop,
  which shifts with its scan chain there: `test_mode` holds the level high at the chip top, as the pin
  takes over the other asynchronous resets. The TAP unit bench checks it (`make -C tests/unit tap`),
  and `tap_bites_fresh` shows that check failing on the release 1.2 RTL.
- ECO 1's make targets, patches and sign-off configuration are gone from main, since the patch is in the
  source. Release 1.2 stays buildable from its commit (below).
- The placement and tree stages run the mirroring step on one thread, so that a rebuild at a fixed thread
  count repeats (`runs/r45_rebuild_mirroring.rst`).
- `make clock-report` counts the cells on the clock networks by role and the hold cells by path, and
  reports the capacitance behind each gate, arrivals by unit, SRAM clock leads, clock-pin slew and slack
  of one database, one corner a session. Release 1.2's baseline is in `runs/r49_clock_baseline.rst`:
  3,787 buffers and inverters on the clock networks of its final database besides the 242 gates (2,236
  tree buffers, 1,436 of them `buf_16`, 404 dummy loads, 696 long-wire buffers), 2,669 hold cells, and
  85 pF of wire and 49 pF of pins behind the gates.
- The tree stage repairs hold into head_clk in a session of the fast corner alone, since with both
  corners loaded head_clk carries the slow corner's latency up to its divider and the repair put about
  240 delay cells before the 24 head registers. On the new base's placement that leaves 2,184 hold cells
  at the tree stage against 2,359 (`runs/r50_clock_structure.rst`, which also records the ideas tried
  and not kept: smaller tree buffers without dummy loads, and the crossbar's gate copied at each bank).
- The tree stage aims the SRAM clock lead at 1.1 ns (the inputs need 1.05 ns of hold at slow), builds
  the tree with `sg13g2_buf_8` for `sg13g2_buf_16`, frees the MBIST run flag in its repair, and gives
  clock pins far from their driver buffers of their own. The grid stage leaves out the TopVia2 arrays
  that it had put over the supply pads' own cuts, the one class of the kit's full DRC deck that lay in
  our geometry (integration notes).

The first routed run of the new base, r51 at b7d0efb (`runs/r51_first_2_0_route.rst`), is a
development run, not a release. Its sign-off gave SIGNOFF FAIL with 27 checks passed: three clock pins
read 218 ps of slew at typical against 150 ps (listed in `signoff/pending`; the far-pin buffers since
0ab8cf8 are meant for them and no routed run has shown it yet), and routing stays open on the bond-pad
item. Every own check passed.

| Target of 2.0 | Release 1.2 | r51 | Limit |
|---|---|---|---|
| Full-load core power (own check) | 44.77 mW | 41.76 mW | at most 40.3 mW, not met |
| Idle share | 11.8% | 12.5% (5.22 mW) | at most 15% |
| Two-ink share | 41.7% | 41.8% (17.45 mW) | at most 45% |
| Hold delay cells, final | 2,669 | 2,344 | at most 700, not met |
| Dummy clock loads | 404 | 404 | none, not met |
| Placed cells | 37,887 | 38,034 | at most 35,000, not met |
| Cells on the clock networks (gates apart) | 3,787 | 3,763 | |
| Setup, hold at worst | +0.045, +0.051 ns | +0.115, +0.052 ns | met |
| Clock-pin slew at typical | 117 ps | 218 ps on 3 pins | 150 ps, not met |
| Sign-off power with pads, clock part | 52.50, 17.58 mW | 49.80, 14.97 mW | reported |
| IR drop, VDD | 0.505% | 0.433% | 1.6% |

Not yet done for 2.0: the clock structure's further redesign for the cell and hold targets (the ideas
tried are in `runs/r50_clock_structure.rst`; the hold cells come from skew between the leaves of the
gates' subtrees), the release run from a clean checkout with its DEF compared and `--release` after it,
and the full deck on a 2.0 GDS. The far-pin buffers cleared the clock slew miss in r52 and r53 (121 ps at
worst at typical on r52). The tables below are still release 1.2's and 1.1's.

## Release 1.2

Release 1.2 is commit 6156058. In a clean checkout of that commit with an empty build folder, `make
signoff-eco1` builds the base and then ECO 1 on it, and runs ECO 1's sign-off and own checks; a rebuild
of that kind found the same patch point (the stale flag, 4 pins moved, 5 new cells). Those targets are
not on main from 2.0 on.

Release 1.2 is ECO 1 on release 1.1's database (r45) and two fixes to the hand-off. In a fresh clone of
621ada9, `build` was linked to an empty folder and r45's build folder was copied into it and given new
dates, after checking that no script, constraint, RTL or kit view of r45's stages had changed since
805d111 (only the fill step, the own checks, make targets and documents had), and the fill's outputs
were removed.

The base. `make signoff NUM_CORES=4` rebuilt the GDS with the new fill and its view, and ran sign-off with
`--record` and every own check on the final files. Sign-off gave SIGNOFF OPEN with 28 checks passed in
66 minutes, open only routing (the bond-pad item on the pending list). DRC with density passed on the new
GDS (Activ 37.13% of the die, against 37.86% with the square filled; the 800 um window at the northeast
corner, 47% of which is the empty square, gets denser metal fill, and its lowest figure is Metal2 at
29.2% against 25%). All nine own checks and the floor plan check passed, and `make signoff` ended without a failure. The
power check gave idle 11.8% and two-ink 41.7% of full load again, and took 87 minutes (its two-ink
bench run 4,425 s) beside the 4-thread sign-off and the ECO's stages. The new check-square finds
nothing of ours in the square but the seal ring, the pad ring's corner cell and 15 of its fillers. On
r45's release 1.1 GDS the same check fails with 412 fill arrays in the square, and `make
test-check-square` shows it failing on a copy with one fill cell and one Metal3 box added. The database
is r45's, so its timing, power and IR figures are r45's below.

ECO 1. The ECO finds the one net of r45 that the patch changes, the TAP's stale flag, by simulating the
patched netlist and the database on shared random patterns, and moves that flag's loads to a copy of the
new logic: two synchroniser stages, a NOR, a NAND and a tie cell (`runs/r47_eco1_net_substitution.rst`).
In a fresh clone of 061f156, with r45's database from the base run above copied in and given new dates,
`make signoff-eco1 NUM_CORES=8` built ECO 1, its GDS and views in 7 minutes and ran its sign-off and every
own check on its final files (run r47). Every sign-off check passed except routing's bond-pad item and
the rows that r46's misses had left on the pending list, under which nothing failed any more, and every
own check passed. The rows went (4d5bef2), and the netlist step was changed to leave the new registers'
clock pins to the ECO stage, since r47 had cleared one tck leaf for nothing (8daf27f). In a fresh clone
of 8daf27f, set up the same way, `make signoff-eco1 NUM_CORES=6` rebuilt ECO 1 and gave SIGNOFF OPEN
with 29 checks passed and only the bond-pad item open (run r48). The own checks and the floor plan check
pass on its files, and the power check gives idle 11.8% and two-ink 41.7% of full load (5.296 and 18.678
of 44.771 mW). Sign-off's mutant draw put none of its 50 mutants in the new logic, and six hand-made
mutants of it are all caught by the new bench run (r46). r46, the first build of ECO 1, copied the full
cones of the 144 registers that read the stale flag and borrowed the base's repair passes, which moved 34
start cells and rerouted 2,026 nets.

| ECO 1 figure | Goal | r48 |
|---|---|---|
| Cells added, removed, resized | at most 20 added | 5, 0, 0 |
| Start cells moved | 0 | 0 |
| Nets rerouted | at most 100 | 16 (5 new, 5 whose pins changed, 6 neighbours) |
| Ports, pins, pin order, outline, placement | unchanged | unchanged |
| Setup, every mode | met | +0.045 ns at slow (r45 +0.045) |
| Hold, every mode | met | +0.051 ns at fast (r45 +0.051) |
| Slew, capacitance, antenna | within limits | within limits, no violation |
| DRC, LVS | clean | clean, clean |
| Static IR drop, VDD | 1.6% at full load | 0.505% |
| Sign-off's power with pads, full load | reported | 52.50 mW |
| Placed cells, wire | | 37,892, 4.195 m (base 37,887, 4.195 m) |
| Idle and two-ink power | at most 15% and 45% of full load | 11.8% and 41.7% (own power check) |
| Flops behind a clock gate | at least 92% | 96.45% (7,286 of 7,554) |
| New bench run on the base RTL, on the patched RTL | fails, passes | fails (20 checks), passes |

- Closed in 1.2: the fill over the northeast square; the cause of the rebuilds' differences, with the
  figures that a rebuild can move (Open items); the power check's time, with both figures; ECO 1.
- Open: the bond-pad item, and so `signoff run signoff/phdp_eco1.toml --release`, which on r47 gave
  SIGNOFF FAIL with 30 checks passed and failed only routing on that item, as the base's release run
  does; the items under Open items.

## Release 1.1

Release 1.1 is commit dc12f4b and the run r45 (`runs/r45_overflow_and_diodes.rst`). In a fresh clone
with `build` linked to an empty folder, `make build/phdp/final.gds views NUM_CORES=8` built everything
at 805d111, from synthesis through the ECO passes, the antenna stage and the closing pass to the GDS
and the views, in 71 minutes. The clone was then brought to dc12f4b, which differs from 805d111 only
in the pending list and the run table, and `make signoff NUM_CORES=8` found every build target up to
date and ran sign-off with `--record` and our own checks on the final files. Sign-off gave SIGNOFF
OPEN with 28 checks passed, in 95 minutes, and all eight own checks and the floor plan check passed,
so `make signoff` ended without a failure. `signoff run signoff/phdp.toml --release` on the same
build (its own output folder, 6 threads) gives SIGNOFF FAIL with 29 checks passed, the record check
among them, and routing failed (the bond-pad item on the pending list), since nothing may be open for
a release. Release 1.1 is therefore not signed off.

- Closed since r44 (release 1.0, da9e503): the global-route overflow (3 on Metal5, now 0), and the
  antenna repair now converges inside the ECO passes (r44 left five nets for the antenna stage, r45
  none).
- Open: the bond-pad item of the routing check (a `tool:` row), and the items listed under Open items
  below.

## RTL freeze and outline

The RTL was frozen at 6ec0d51. Later RTL changes need a reason from a report, a review or a failing
test. The last ones are the unit gate enables for two-ink power (dc9c57c, 2380935, 8ed233d) and the
STATUS answer after a core reset (b011840), which the reset sweep of the bench called for.
The outline comes from the 53% rule on the frozen synthesis (542,935 um2 of standard cells):
the die is 2,745 um by 3,570 um (9.80 mm2) and the core 2,045 um by 2,870 um. The placed netlist with
scan fills 53.7% of the free core (r45, `make check-floorplan`).

## Targets and results

Figures marked r45 come from release 1.1's sign-off (`make signoff` at dc12f4b on the build made at
805d111, 8 threads) and our own checks in it, unless the row says otherwise. Release 1.2's sign-off of
the same database with the new fill (621ada9, 4 threads) gave the same timing, power, IR and size
figures, and the rows marked 1.2 come from it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, full load | at least 340 Mpixel/s | 340.02 Mpixel/s on the RTL | sign-off r45 |
| Lanes | 3 to 5 | 4 | r00, bf8d69d |
| Placed cells | about 32,000 | 37,887 placed, with scan, fanout trees, clock, delay and repair buffers and antenna diodes; sign-off's size check counts 24,412 logic cells | sign-off r45 |
| Utilization of the free core | 53% | 53.7% at placement | `make check-floorplan`, r45 |
| Die | about 1.3:1, taller than wide; at most 9,800,000 um2 | 2,745 x 3,570 um (1.30), 9,799,650 um2 | sign-off r45 |
| Global-route overflow | 0 | 0 in the route stage after 13 rounds (r44 3 after 10); 0 in each ECO pass | r45 |
| Router markers after detailed route | 0 | 0 after the route and each ECO pass; 0 in sign-off's routing check | sign-off r45 |
| Antenna | no violation | none (0 nets after the fourth ECO pass) | sign-off r45 |
| Setup, every mode, slow | met | +0.045 ns (func, mbist and bscan; r44 +0.072); recovery +2.28; link_credit +0.49 | sign-off r45 |
| Hold, every mode | met | +0.051 ns at fast, +0.127 slow, +0.078 typical | sign-off r45 |
| Port skew | the larger of 3% of the period and 0.5 ns (with macros) | link_clk 0.367 ns, head_clk 0.120, tck 1.900 (bscan 2.619, limit 3); core_clk in scan_shift 0.865 (limit 1.5) | sign-off r45 |
| Clock-pin slew at typical | 150 ps | 117 ps at worst | sign-off r45 |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within its limits | sign-off r45 |
| LVS | clean | clean | sign-off r45 |
| DRC | clean | clean (0 markers), with the density deck | sign-off r45; sign-off 1.2 on the new fill |
| Northeast square | clear for the analog block | nothing but the seal ring and the pad ring's corner cell and fillers, and no fill (r45's 1.1 GDS: 412 fill arrays in it) | `make check-square`, 1.2 |
| Static IR drop | 2% at 1.25 times full load | 0.51% (6.06 mV) on VDD and 0.37% (4.39 mV) on VSS at the full-load workload (limit 1.6% there); two_ink 0.39% / 0.26%, idle 0.08% / 0.10% | sign-off r45, `runs/r45_power_ir.txt` |
| Flops behind a clock gate | at least 92% | 96.48% (7,286 of 7,552) | `make check-gating` on the final netlist, r45 |
| Idle power | at most 15% of full load | 11.8% (5.294 of 44.769 mW, cells and SRAMs, typical, with SPEF, over the bench's idle window) | own power check, r45 |
| Two-ink power | at most 45% of full load | 41.7% (18.676 of 44.769 mW) | own power check, r45 |
| Full-load power | reported | 52.5 mW at typical over the whole full_load run, cells, SRAMs and pads (clock 17.6, pads 12.8, SRAMs 3.5 mW); 39.7 mW without the pads | sign-off's power check, r45 |
| Fire strobe | within 6 core cycles of the encoder edge | 5.89 core cycles at the pins at slow (5.55 typical, 5.37 fast): the RTL's 5.00 cycles, over every strobe of the bench's runs, and 10.47 of the sixth cycle's 11.76 ns for pads, wires and clock insertion | `make check-fire-strobe`, r60 |
| Mutants caught | 85% of 30, 70% of 20 | 93% (28 of 30) and 85% (17 of 20) | sign-off r45 |
| Coverage, lines and branches | 90% | 99.4% and 97.2% | sign-off r45 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make check-tm2`, r45 |
| Signals above Metal5 | none | none outside the pad cells and bond pads | `make check-top-layer`, r45 |
| Scan shift, every chain | passes | passes on the final netlist (nine chains, 746 to 747 and 1,290 flops) | `make check-scan`, r45 |
| BSDL, IDCODE, capture value, 12-macro BIST | match | pass on the final netlist (BIST done 252.1 us after the request) | `make check-bsdl`, r45 |
| Clock slew at every tree pin | Liberty and SDC limits | every pin within its limit at each corner and mode (15,668 clock pins in func) | `make check-clock-slew`, r45 |
| Load and slew at every pin, on the flow's extraction | Liberty and SDC limits | every pin within its limits at each corner and mode, the pads' board-load pins aside | `make check-electrical`, r60 |

Sign-off on r45 gives SIGNOFF OPEN with 28 checks passed: the one miss is in `signoff/pending`.

| Group | Passed | Open |
|---|---|---|
| project | lock, goals (throughput, die area) | none |
| function | design, bench, coverage, mutants, gatesim (all runs on the final netlist) | none |
| logic | size, structure, equiv, rtl, crossings (14 of 14) | none |
| timing | parasitics, corners, sdc, constrained, exceptions, slack, electrical, clocks | none |
| layout | placement, grid, macros, antenna, power (52.5 mW at full load, typical), ir (0.51%, limit 1.6%) | routing (only the 70 bond pads on TopMetal2, a limit of the command) |
| decks | drc, lvs | none |

Worst slack by mode and corner (ns; sign-off r45). Setup includes recovery and the port budgets, and
hold includes removal and the output holds.

| Mode | Corner | Setup | Hold |
|---|---|---|---|
| func | slow, typical, fast | +0.045, +2.86, +3.46 | +0.127, +0.078, +0.051 |
| scan_shift | slow, typical, fast | +22.34, +29.09, +32.72 | +0.127, +0.078, +0.051 |
| mbist | slow, typical, fast | +0.045, +2.86, +3.46 | +0.127, +0.078, +0.051 |
| bscan | slow, typical, fast | +0.045, +4.41, +6.40 | +0.127, +0.078, +0.051 |

The run wrote its figures to `runs/signoff.csv`: cell area 855,863 um2, 37,887 placed cells, 4.19 m of
wire, 309,306 vias. Power and IR with each workload (`make power-workloads`, sign-off's own checks with
`-D workload=NAME`, whole-run averages) are in `runs/r45_power_ir.txt`.

Figures from placed and tree databases rest on estimated parasitics.

## Running it

`make ci` is the test command. It runs the model's self-checks, the unit benches, the equivalence
proofs of surviving mutants, the sign-off tool's lock, design, bench, coverage and mutant checks,
synthesis through global placement with the floor plan and scan chain check, and the early sign-off
run on the placed database. The sign-off tool's checks and the layout half run side by side. `.ci/run`
on a clean clone of e440285 took 17.8 minutes on 15 cores beside an 8-thread sign-off run (the sign-off
tool's checks 11 minutes of it, the mutant check most of that). The bench's tests each run in a fork of
their own, so that Verilator's C++ for the bench compiles in 100 s on 4 jobs; as one function it took
9.5 minutes on a loaded machine.

The flow runs stage by stage, each from the database of the stage before: `make synth`,
`floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` and `gds` (seal ring and fill). `make
final` runs the antenna stage, the closing pass, the head output stage, the mend stage, the fast hold
stage, the slew stage, the slow hold stage and the electrical stage after the five ECO passes. The mend stage writes the chain list that its moved scan links give
(`build/phdp/mend_chains.txt`), which the scan shift check reads.
`make views` writes the hand-off views under `build/phdp/views/`: GDS, LEF, netlist (also with
supplies, for LVS), SPEF for each corner, a Liberty timing model for each corner and the SDC of each
mode.
`make signoff` builds all of it and then runs `signoff run signoff/phdp.toml --record` and our own
checks on the final files, the power check beside the others. In r45, from synthesis to the end of
the ECO passes took 65 minutes on 8 threads (the route 21 and the five passes 33 of them), the
antenna stage, the closing pass, GDS and views 6, and sign-off 95 minutes (most of
it DRC). The own checks other than power took 7 minutes beside it, and the power check's two-ink
bench run on the routed netlist 166 minutes, beside the release run's sign-off (139 minutes on r44
with less beside it, against a limit of 180).
`FINAL_STAGE=route` takes the routed database as the final one without the ECO stage, which is how the
full passes r27 and r28 were made.

`make checks` runs our own checks (four-state power-up, gated-flop share, scan shift, BSDL and
memory BIST through the TAP, TopMetal2 spacing, signals above Metal5, clock slew, power ratios, the
northeast square on the final GDS, the fire strobe's delay at the pins, every pin's load and slew at
each corner in each mode on the flow's extraction), and
`make test-checks` shows each of them failing on a bad input. `make power-groups` splits the three
power runs by instance group (clock trunk, trees behind the gates, SRAMs, flops, logic).
`make power-workloads` runs sign-off's power and IR checks with each workload. `make -C tb all` runs
every bench run, and all 15 pass, reset_crossings_falling among them. Sign-off takes twelve runs at
most, so its list has reset_crossings_both, which runs the rising and the falling reset sweep in
turn. `make -C tests/formal` runs the equivalence proofs of surviving mutants with their bad
inputs. `make check-floorplan` holds the placed design to the floor plan and scan targets.

Sign-off's routing check counts the 70 signal bond pads as nets above Metal5, since the die's terminals
are those pads on TopMetal2, the layer that the bond wire lands on. Our own check (`make
check-top-layer`) stands in for that item: it finds no signal wire, via, special wire, terminal or pin
above Metal5 outside the pad cells and bond pads on r45's database, and it fails a copy with one
TopMetal1 segment added in the core. The routing check was tried again with signoff 1.6d on r43, r44
(twice), r45 and release 1.2's base, and it still lists the 70 bond pads.

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, SBY with Z3, KLayout and Python 3 with pytest, with the IHP SG13G2 kit. `build/` is
a work folder and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface note, integration notes, review table, BSDL |
| `rtl/` | Verilog, one module per file |
| `model/` | Python reference model and the case generator |
| `tb/` | chip-level testbench |
| `tests/` | unit benches, generated cases, equivalence proofs of surviving mutants |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | synthesis settings and own Tcl stages, floor plan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Open items

Each miss stands in `signoff/pending` with its figure.

- r60's power check had not finished when r60 was recorded (its two-ink bench run past 65 minutes beside
  sign-off), so r60 has no idle or two-ink share; `make signoff` passes only when it passes.
- The power check's two-ink bench run has a limit of 180 minutes. The whole check took 54 minutes on a
  rebuild with nothing beside it, 166 minutes on r45 beside the release run's 8-thread sign-off on a
  loaded machine, and 87 minutes in release 1.2's base run beside a 4-thread sign-off and the ECO's
  8-thread stages, so what runs beside it sets its time. A release run keeps to the 15 cores: one
  `make signoff` at `NUM_CORES=8`, or the base at 4 beside the ECO's stages.
- A clean build need not repeat on another machine. Two clean builds of 7f66253 on one machine at eight
  threads, r59 and r59b, gave equal final databases (their DEFs are equal), though the tree stage's
  mirroring step turned four flops differently in its intermediate database, for a reason not found
  (`runs/r58_capacitance_margin.rst`). Across machines the loads near their limits differ: clean builds of
  6a723f0 on two other machines failed sign-off on `place6774/X` at 303.8 fF against 300, where the same
  commit's build r58, on the machine that the project used before, read 268.8 fF. r60's slew stage, on
  this machine, read what the failing builds of 4c6cecf on two other machines read (77 nets buffered, the
  mask memory's `A_DOUT[10]` at 62.8 fF), and its slow hold database failed our electrical check on the
  same two pins as their sign-off. The electrical stage reads the layout as it is, whichever it is.
  Between r45 and a rebuild, setup at slow moved by 0.044 ns (+0.045 and +0.089), the placed
  cells by 46, IR drop on VDD by 0.007 points, power by 0.2%, and the idle and two-ink shares by 0.2
  and 0.1 points. The verdicts were the same.
- The crossbar's tree reaches all six banks and ends about 1 ns after the other units at slow; the
  tree stage brings the others to the mean, not to the crossbar, since raising them all cost about 1 ns of
  setup after the tree's repair (r38a). The lanes' paths into the crossbar carry the hold delay cells.
- The STATUS snapshot after a core reset is mended by ECO 1 in release 1.2; release 1.1 keeps it as
  the erratum in the interface note.
- The job sequencer's unit gate still opens in 66% of two_ink's cycles. Its enable carries the same
  wait for a ring half as the seam store's could, but the equivalence proof of the pixel stage's
  surviving mutant matches that enable's line as it is.
- Mutants: five survive the bench. The pixel stage clock enable without its reset is proved equal to the
  design at the outputs of the job sequencer and pixel stage (`tests/formal`), with inputs from registers
  that core reset clears taken as low in reset. The extra reads of ring memory 0 pass a proof that
  assumes no ring read while memory 0's collar holds the macro, which nothing proves yet (`make -C
  tests/formal open`). The mask-unit busy term of the idle condition shows only in a run's timing. After
  a mask table packet the mask unit stays busy for three cycles in which nothing else is, so with MBIST
  requested during the packet the mutant starts the run three cycles early and the collar drops the last
  entry's write. The run then rewrites the table, and at the pins the credits of the words held in the
  FIFO come back 30 ns early. The integration notes count the run's cycles from the collars' start, which
  the pins do not show, and neither they nor the interface note fix that start to the cycle or the table
  after an aborted run, so no bench check follows from them. The reload of start_pass_log2n at every
  stage clock edge but a capture is proved equal at the job sequencer's outputs and at the mask unit's
  load, assuming that the pass context stays while a captured job waits for its launch (`make -C
  tests/formal open`). Proving that needs the decoder, the pixel stage and the lanes together. The March
  C- end condition of ring memory 1 ends the last r0 after its first word. The unit bench `sram_coupled`
  catches it with a macro model in which clearing one cell sets a cell above it, but at the chip's pins
  the 2,048-word memories end the run and the kit's macros have no faults, so no chip bench run can.
- The kit's own full DRC deck (`make gds-drc`, run on release 1.2's base GDS) reports what sign-off's DRC
  does not: 13,060 TopVia2 markers on the supply bond pads and VDD pad cells, 12,032 Metal1 pin off-grid
  markers on the SRAM macros' pins and 1,057 Pad.fR markers. Checked against the kit's cells placed once
  each (`make gds-drc-kit-cells gds-drc-by-cell`), the SRAM and Pad.fR classes are the kit cells' own and
  are listed in the integration notes; the TopVia2 class was our grid's vias over the pads' cuts, which
  the grid stage leaves out from 0ab8cf8, not yet checked on a new GDS. The extra rules
  (`make gds-drc-extra`) had finished 68 of 272 rules with no marker after four hours on one thread.
- ECO 1's patch point is found by simulation, which is no proof by itself; equiv, rtl and structure on
  the final netlist are, and sign-off's rtl check rests one of its 25,863 points (`u_tap.mbist_hold[14]`)
  on 20,000 random cycles. The detailed router still moves a few nets beside the ECO's, a clock tree's
  root net among them in r47.
- The error clamps of the lane are reached only by the lane's unit bench, since legal streams from
  zero errors stay within about 42 of zero.
- Some random start states stop the RTL in power-up on an assertion (on 11 of 24 seeds of the `idle` run,
  in the mask unit, crossbar, job sequencer and SRAM port, at 9 and 256 ns), from the bench's first reset
  that has no falling edge. Seed 1, which `make -C tb` uses, and the zero start of sign-off's bench pass,
  and the netlists, which have no assertions, pass gatesim from random starts.
- The bench's twelve sign-off runs take 42 to 51 s (41.6 s in r57's sign-off, 51 s in r59's, beside the
  own checks) against the 40 s that sign-off asks for (its note says gatesim and mutants run slower). The new runs added about 1.9 s of it.
- The reserved seam word's copy from the lanes has no spare cycle at the closest group spacing, which the
  crossbar's comment gives, and `n1_seam_word` does not send a forwarded job after a pass with the
  first-pass bit set.
- The fire strobe check takes the synchroniser's early clock arrival and gives no credit for the clock
  path that both sides share (at most 0.40 ns at slow). Under `make signoff`, `check-clock-slew` reads
  the nominal SPEF at every corner; sign-off's clocks check times slew on its own extraction at each.
- The ECO passes still put the pessimistic hold delay cells before the head outputs, and the head output
  stage replaces them. The mend belongs in the passes (their head output loop, which the stage's insertion
  loop repeats), and is not made there.
- The mend stage and the head output stage repeat the ECO passes' tail of legalising new cells and
  routing their nets, rather than sharing it with the hold, slew and electrical stages
  (`flow/loads.tcl`). The mend stage times the slow corner alone, so its
  clock leaf moves need the fast hold stage after it, and its route can push nearby long wires over
  their slew limit, which the slew stage then buffers; a rebuild may need another round of either. The
  mend stage keeps its own copy of the antenna rounds that the slew and hold stages take from
  `flow/antenna_rounds.tcl`.
- `flow/loads.tcl` names the slow SRAM view's file and the cells' 2.25 ns limit itself, where both could
  come from the corner table in `flow/setup.tcl` and one setting. The slew and
  slow hold stages mend, one after the other, what a hold delay cell driving a long wire into an SRAM pin
  causes: the cause is the ECO passes' placement of those cells, and the mend belongs there.
- The load margin is mended at the wrong depth: the ECO finishing passes and the stages after them hold
  loads to the Liberty limits with no margin, and the slew stage buffers what they leave near the limit.
  The margin belongs in those passes. In the flow scripts the diode test (cell name `sg13g2_antenna*`) is
  written three times (`net_diodes` in `flow/setup.tcl`, the buffer's load list in `flow/loads.tcl`, the
  ECO stage's load count); one shared test would do.
- The electrical stage reads hold at the slow corner alone. The buffers that it and the slew stage add
  can make an edge earlier at the fast corner, and no stage after the fast hold stage reads hold there;
  sign-off is the first to (r60: +0.049 ns at fast and typical).
- Written more than once: every stage session opens with the same six lines (database, SDC, RC, cells
  left out), the electrical stage's among them, and `check-electrical` opens with the clock slew check's
  file and Liberty reading; one procedure each would do.
- `check-electrical` reads slew and load, not fanout, which sign-off's electrical check also holds. Its
  PASS line names the worst pin of each check, which on the chip is a board-load pin that it does not
  count (`pad_tdo/pad`), so the closest counted pin is not printed.
- The slew stage holds every SRAM input to the tightest SRAM limit less 10%, which also buffered three
  `A_BIST_EN` pins that were 17% or more under their own limit of 1.0 ns.
