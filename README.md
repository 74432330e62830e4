# Vanadinite-PHDP

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels and configuration packets from the printer's main controller over a 32-bit
forwarded-clock link, halftones them with four-level Floyd-Steinberg error diffusion on four
lanes, applies per-pass weave masks and moves the dots of failed nozzles to another pass, and
streams 2-bit drop codes to the head on 20 serial lanes with four fire strobes. It is one flat
level, `phdp`, in IHP SG13G2 at an 85 MHz core clock, with 12 SRAM macros and 91 pads.

![Routed chip, second full pass (r28)](runs/layout.png)

The design is not signed off. The RTL is frozen at 6ec0d51 and the outline fixed from it. The second
full pass (r28) placed the link FIFO as an array in the link band, built the tree with the macros seen
one by one, routed to 13 router markers and took that route to a sealed, filled GDS, on which the whole
sign-off and our own checks ran. The ECO stage (repair on extracted parasitics, then a full reroute)
ran too, but its reroute had not ended when sign-off had to start, so the final database is the route
(`FINAL_STAGE=route`) and the misses that the ECO stage repairs are still in it. The verdict is
SIGNOFF FAIL (lvs fails; seven checks open), with the misses in `signoff/pending`.

Since r28 (run record r29): the power ratios on r28's routed netlist are obtained (idle 10.6%, which
passes; two-ink 45.0%, over the 45% limit); the bscan bound into the core_clk scan inputs counts the
tester's input delay; the tree stage no longer taps an SRAM clock on a clock gate's own output, which
caused r28's worst hold misses; and the ECO stage's last hold pass looks its cells up by the timer. Buffering clock
wires and repairing on the global route ahead of the route were tried (r29a, r29b) and dropped: both
congested the channel between the mask memory and bank 3 (631 and 2,406 router markers against 13).
The committed flow's route (r30, at a4e2714) has 345 global overflow and 18 router markers, and on its
extraction our own STA reads slow hold -0.71 ns (TNS -28.1, against -2.86 and -136.0 on r28's route)
and slow setup -5.13 ns, before the ECO stage. None of this has been through sign-off yet; r28 stays
the last sign-off.

## RTL freeze and outline

The RTL was frozen at 6ec0d51. Later RTL changes need a reason from a report, a review or a failing
test. The outline comes from the 53% rule on the frozen synthesis (542,935 um2 of standard cells):
the die is 2,745 um by 3,570 um (9.80 mm2) and the core 2,045 um by 2,870 um. The placed netlist with
scan fills 53.3% of the free core (r21), and 54.5% once the fanout trees are in (r25).

## Targets and results

Figures marked r28 come from the sign-off run on the route of r28 (placement and tree by the flow of
e08ce01, run at 3430526) unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, full load | at least 340 Mpixel/s | 340.02 Mpixel/s on the RTL | CI's `signoff --only ...,bench`, 8787c19 |
| Lanes | 3 to 5 | 4 | r00, bf8d69d |
| Placed cells | about 32,000 | 30,328 placed with scan and fanout trees; sign-off's size check counts 24,331 | r25, 8787c19; sign-off r27, ddafc3c |
| Utilization of the free core | 53% | 53.3% at placement (54.5% with fanout trees); 57.0% reported by global placement (GPL-0019) for the r28 placement with the FIFO array, on the placer's own area basis | r21, 9f7721e; r25, 8787c19; r28, e34307b |
| Die | about 1.3:1, taller than wide | 2,745 x 3,570 um (1.30) | r21, 9f7721e |
| Global-route overflow | 0 | 352 after 10 rounds (4,271 in r27) | r28 route, e08ce01 |
| Router markers after detailed route | 0 | 13 after 8 rounds (3,794 in r27) | r28 route, e08ce01 |
| Antenna | no violation | 312 nets (no diodes: the ECO stage places them) | sign-off r28 |
| Setup, func slow | met | -7.38 ns (link FIFO read side); -1.55 ns after the ECO stage's repair, in the flow's view | sign-off r28 |
| Hold, func | met | -3.26 ns slow, -0.69 ns fast | sign-off r28 |
| LVS | clean | 2 shorts, both at router markers (157 faults at the nozzle table's edge in r27 are gone) | sign-off r28 |
| DRC | clean | 1 marker (M5.b at a router marker); 1,111 in r27 | sign-off r28 |
| Static IR drop | 2% at 1.25 times full load | 0.55% on VDD, 0.51% on VSS at the full-load workload (limit 1.6% there) | sign-off r28 |
| Flops behind a clock gate | at least 92% | 96.5% (7,340 of 7,603) | `make check-gating` on the final netlist, r28 |
| Idle power | at most 15% of full load | 10.6% (4.517 of 42.790 mW, cells and SRAMs, typical, with SPEF) | own power check on r28's routed netlist (run record r29) |
| Two-ink power | at most 45% of full load | 45.0% (19.276 of 42.790 mW): over the limit by 0.05 points; 37.0% on the synthesised netlist without wires (estimate, 4833d07) | own power check on r28's routed netlist (run record r29) |
| Full-load power | reported | 50.8 mW at typical, cells, SRAMs and pads (clock 15.8, pads 12.8, SRAMs 3.6 mW) | sign-off's power check, r28 |
| Mutants caught | 85% of 30, 70% of 20 | 90% and 85% | CI's `signoff --only ...,mutants`, 8787c19 |
| Coverage, lines and branches | 90% | 99.4% and 97.1% | CI's `signoff --only ...,coverage`, 8787c19 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no miss on the final GDS | `make check-tm2`, r28 |
| Scan shift, every chain | passes | passes on the final netlist (nine chains) | `make check-scan`, r28 |
| BSDL, IDCODE, capture value, 12-macro BIST | match | pass on the final netlist | `make check-bsdl`, r28 |
| Clock slew at every tree pin | Liberty and SDC limits | 3 pins over at slow (worst the seam store's SRAM clock tap buffer, 4.83 ns against 2.51); 39 in r27 | `make check-clock-slew`, r28 |

Sign-off on the r28 database (`make signoff FINAL_STAGE=route`: `signoff run signoff/phdp.toml
--record` and our own checks side by side, 8 cores, at 3430526). The verdict is SIGNOFF FAIL: lvs fails,
and rtl, routing, antenna, drc, slack, clocks and electrical are open.

| Group | Passed | Failed or open |
|---|---|---|
| project | lock, goals (340.02 Mpixel/s) | none |
| function | design, bench, coverage, mutants, gatesim (all runs on the final netlist) | none |
| logic | size, structure, equiv, crossings (14 of 14) | rtl (19 constant registers, see below) |
| timing | parasitics, corners, sdc, constrained, exceptions | slack, clocks (port skew, typical slew), electrical |
| layout | placement, grid, macros, power (50.8 mW at full load, typical), ir (0.55% VDD, 0.51% VSS, limit 1.6%) | antenna (312 nets), routing (15 router violations, 4 shorts; 70 pad nets on TopMetal2) |
| decks | | drc (1 marker, M5.b), lvs (2 shorts at router markers) |

Worst slack by mode and corner (ns; sign-off r28):

| Mode | Corner | Setup | Hold |
|---|---|---|---|
| func | slow | -7.38 (86 endpoints, -100.1 in all; link FIFO read side); link_credit -0.03 | -3.26 (258 endpoints, -158.1); head outputs -0.51 |
| func | typical | 0.94 | -1.52 (414, -131.4); head outputs -0.46 |
| func | fast | 2.44 | -0.69 (572, -140.2); head outputs -0.37 |
| scan_shift | slow, typical, fast | 27.59, 32.27, 34.75 | -5.98, -3.53, -2.60 (chain heads' scan inputs) |
| mbist | slow | -7.38 (124, -149) | -3.26 |
| mbist | typical, fast | 0.94, 2.44 | -1.52, -0.69 |
| bscan | slow, typical, fast | -11.45, -10.60, -10.07 (link pins to the chain heads' scan inputs; bound since corrected, not yet signed off) | -3.26, -2.03, -1.44 |

The run took about 50 minutes and wrote its figures to `runs/signoff.csv`: cell area 831,160 um2,
36,065 placed cells, 4.39 m of wire, 312,004 vias.

Figures from placed and tree databases rest on estimated parasitics.

## Running it

`make ci` is the test command. It runs the model's self-checks, the unit benches, the sign-off
tool's lock, design, bench, coverage and mutant checks, synthesis through global placement with
the floor plan and scan chain check, and the early sign-off run on the placed database. It takes
about 20 minutes on 8 cores.

The flow runs stage by stage, each from the database of the stage before: `make synth`,
`floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` and `gds` (seal ring and fill).
`make views` writes the hand-off views under `build/phdp/views/`: GDS, LEF, netlist (also with
supplies, for LVS), SPEF, a Liberty timing model for each corner and the SDC of each mode.
`make signoff` builds all of it and then runs `signoff run signoff/phdp.toml --record` and our own
checks on the final files; it takes a few hours. `FINAL_STAGE=route` takes the routed database as
the final one without the ECO stage, which is how the full passes r27 and r28 were made.

`make checks` runs our own checks (four-state power-up, gated-flop share, scan shift, BSDL and
memory BIST through the TAP, TopMetal2 spacing, clock slew, power ratios), and `make test-checks`
shows each of them failing on a bad input. `make check-floorplan` holds the placed design to the
floor plan and scan targets.

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, with the IHP SG13G2 kit. `build/` is
a work folder and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface note, review table, BSDL |
| `rtl/` | Verilog, one module per file |
| `model/` | Python reference model and the case generator |
| `tb/` | chip-level testbench |
| `tests/` | unit benches and generated cases |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | synthesis settings and own Tcl stages, floor plan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Open items

Each miss stands in `signoff/pending` with its figure.

- Sign-off of the current flow. The tree stage's tap rule and inverted tck groups (r30) and the ECO
  stage's changes since r28 have not been through sign-off; r28 is the last sign-off.
- The channel between the mask memory and bank 3 (x 1,400 to 1,600 um, y 1,000 to 1,200 um), where both
  macros' pins face each other, limits routing: 12 of r28's 13 router markers lie there, and 1,805 of
  r29a's 2,406. Clock-wire buffering ahead of the route (670 buffers) tripled the global overflow
  (352 to 1,002), so it stays in the ECO stage, whose full reroute did not end in r28. A wider channel
  or a different macro order there is the next floor-plan step.
- The ECO stage's reroute. Repair on r28's extracted parasitics took func slow setup from -5.68 to
  -1.55 ns and slow hold from -2.86 to -2.36 ns in the flow's view. Rerouting only the touched nets
  stalled (24,077 markers after three rounds), and the full reroute that replaced it was still running
  when sign-off started (242 markers after 15 of its 20 rounds). Its global route had 1,382 overflow
  against 352 before the repair's new cells. The stage now adds antenna diodes in one round, and its
  last hold pass takes each endpoint's cell from the timer (the database escapes brackets in names, so
  every lookup failed in r28). Its repair alone on r30's route (rerouting not run) took slow setup
  from -5.13 to -2.00 ns and slow hold from -2.77 to -1.01 ns in the flow's view, but the last hold pass
  still added nothing (27 slow and 74 fast endpoints under 0, all passed over by its port and
  setup-room rules); why is not yet looked into.
- The link port registers. Balanced at the tree stage to within 0.2 ns, they spread over 1.3 ns in
  sign-off at the slow corner (port skew limit 0.5 ns), and their tree from the west corner pad takes
  about 3.7 ns, which leaves link_credit short of its 2 ns output budget behind the 4 ns pad (0.03 ns
  in r28's sign-off, 0.20 ns on r29b's route in the flow's view). A shorter trunk along the pad ring is
  the next step.
- Func setup: the link FIFO's read side (output word register to the taken pointer) misses by up to
  7.4 ns, through sg13g2_nand3_1, xnor2_1 and nor2_1 cells that drive 210 to 270 fF of wire. Repair on
  the global route's parasitics took it to -1.04 ns there (r29a) but congested the route; the ECO
  stage's repair on extracted parasitics took it to -1.55 ns in the flow's view (r28).
- Hold: r28's worst misses (-3.26 ns slow, into the seam store) came from its SRAM clock tap on the
  clock gate's output, which the tree stage no longer allows: on r29b's route the worst slow hold is
  -0.42 ns (bank 3's SRAM data inputs) in the flow's view. The chain heads' scan inputs (-6.0 ns in
  scan_shift) and the head outputs (-0.51 ns slow) wait for the ECO stage.
- Two-ink power is 45.0% of full load on r28's routed netlist (limit 45%): the clock tree runs at full
  rate whatever the inks. The gate-level two_ink run takes 92 minutes; its limit is two hours.
- The rtl check: synthesis replaced 19 registers that can only hold one value (lane row bits that
  group_row's constant low bits feed; they have no reset) by constants, so the check leaves them
  unpartnered and cannot prove the 97 registers and two SRAM address bits that read them. Equivalence
  of the final netlist to the synthesised one passes. The sign-off report is the reason an RTL change
  would need; it is not made yet, since it reopens synthesis and the whole flow.
- Clock-pin slew at typical over 150 ps on 281 pins in r28, on long leaf nets and the inverted tck; the
  tree stage now splits the inverted tck, and the ECO stage buffers the long leaf nets.
- Six mutants survive the bench, each judged unobservable at the pins but not proved so: the
  mask-unit and bank busy terms of the idle condition (the ring half and the decoder's job count
  hold the core busy over the same cycles), an unreset gate-enable register that reloads on the
  first clock in reset, extra reads of ring memory 0 that nothing uses, a context register that
  reloads the same value, and a March C- end condition on one small memory that a good memory
  cannot show.
- The bscan bound from the link pins into the chain heads' scan inputs on core_clk now counts the
  tester's 20 ns input delay (-11.45 ns in r28's sign-off); an STA session on r28's netlist shows these
  paths no longer among the worst, but sign-off has not been run with it.
- The error clamps of the lane are reached only by the lane's unit bench, since legal streams from
  zero errors stay within about 42 of zero.
