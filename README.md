# Vanadinite-PHDP

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels and configuration packets from the printer's main controller over a 32-bit
forwarded-clock link, halftones them with four-level Floyd-Steinberg error diffusion on four
lanes, applies per-pass weave masks and moves the dots of failed nozzles to another pass, and
streams 2-bit drop codes to the head on 20 serial lanes with four fire strobes. It is one flat
level, `phdp`, in IHP SG13G2 at an 85 MHz core clock, with 12 SRAM macros and 91 pads.

![Routed chip after the ECO stage's fourth pass (r39)](runs/layout.png)

The design is not signed off. The sixth full pass, r39, gives SIGNOFF OPEN with 26 checks passed.
Open are slack (setup -0.56 ns at slow on 25 endpoints of the dot ring, -0.73 ns in MBIST into the
nozzle table's A_MEN, and hold -0.012 ns at the fast corner on two of the nozzle table's SRAM inputs),
electrical (11 slew and 14 capacitance pins at slow) and the routing check's bond-pad item, which is a
limit of the command with our own check standing in. Clocks, crossings, antennas, DRC and LVS pass;
reset recovery, the link_clk port skew and link_credit's output budget, open in r37, are met.
Every own check passes, the power ratios among them: idle 11.8% and two-ink 41.7% of full load
(limits 15% and 45%; two-ink was 45.7% in r37).

Since r37 the tree stage builds the link port registers' tree itself, from the link_clk pad through
their groups along the two link edges, and brings the unit gates' trees towards the mean core_clk
arrival. The repair sessions leave out the phantom hold misses that a two-corner session reads on
the divided head clock, which had put 9 ns of delay cells on the core reset tree. The ECO stage runs
four passes, and each buffers at its driver every net that repair leaves near the slew limit. In the
RTL the crossbar, seam store, packet decoder and FIFO read side are clocked only on cycles with work,
and the core answers a STATUS request that a core reset cut off.

## RTL freeze and outline

The RTL was frozen at 6ec0d51. Later RTL changes need a reason from a report, a review or a failing
test. The last ones are the unit gate enables for two-ink power (dc9c57c, 2380935, 8ed233d) and the
STATUS answer after a core reset (b011840), which the reset sweep of the bench called for.
The outline comes from the 53% rule on the frozen synthesis (542,935 um2 of standard cells):
the die is 2,745 um by 3,570 um (9.80 mm2) and the core 2,045 um by 2,870 um. The placed netlist with
scan fills 53.7% of the free core (r39, `make check-floorplan`).

## Targets and results

Figures marked r39 come from the sign-off run on r39's ECO-stage database (`signoff run
signoff/phdp.toml --record`, 8 threads, at cbc7a68) and our own checks beside it, unless the row
says otherwise. r39 was built by `make` at 854f681 up to the route and db98704 for the ECO stage, with
the same flow and RTL files as the head (run record `runs/r39_four_eco_passes.rst`). The two halves
of `make signoff` ran apart: the build in `build/r39` while r38's sign-off was running, and the
sign-off and our own checks on it as `build/phdp`. One `make signoff` from a clean checkout at the head
has not been run end to end.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, full load | at least 340 Mpixel/s | 340.02 Mpixel/s on the RTL | sign-off r39 |
| Lanes | 3 to 5 | 4 | r00, bf8d69d |
| Placed cells | about 32,000 | 37,732 placed, with scan, fanout trees, clock, delay and repair buffers and antenna diodes; sign-off's size check counts 24,412 logic cells | sign-off r39 |
| Utilization of the free core | 53% | 53.7% at placement | `make check-floorplan`, r39 |
| Die | about 1.3:1, taller than wide; at most 9,800,000 um2 | 2,745 x 3,570 um (1.30), 9,799,650 um2 | sign-off r39 |
| Global-route overflow | 0 | 1 in the route stage (Metal3; 18 in r37); 0 in each ECO pass | r39 |
| Router markers after detailed route | 0 | 0 after the route and after each of the four ECO passes' routes; 0 in sign-off's routing check | sign-off r39 |
| Antenna | no violation | none (2 nets in r37) | sign-off r39 |
| Setup, func slow | met | -0.56 ns on 25 endpoints (dot ring write_head into half_state), -5.72 in all; recovery +1.64; link_credit +0.38 (r37: recovery -2.14, link_credit -0.60) | sign-off r39 |
| Setup, mbist slow | met | -0.73 ns on 26 endpoints (MBIST run register into the nozzle table's A_MEN; r37 -1.44) | sign-off r39 |
| Hold, every mode | met | -0.012 ns at fast on 2 of the nozzle table's A_DIN pins in each mode; slow +0.080, typical +0.080 | sign-off r39 |
| Port skew | the larger of 3% of the period and 0.5 ns (with macros) | met for link_clk, tck and head_clk in every mode and corner (link_clk 1.34 ns in r37) | sign-off r39 |
| Clock-pin slew at typical | 150 ps | met (26 pins over in r37) | sign-off r39 |
| LVS | clean | clean | sign-off r39 |
| DRC | clean | clean (0 markers) | sign-off r39 |
| Static IR drop | 2% at 1.25 times full load | 0.50% (6.05 mV) on VDD and 0.37% on VSS at the full-load workload (limit 1.6% there); two_ink 0.39% / 0.26%, idle 0.08% / 0.11% | sign-off r39 |
| Flops behind a clock gate | at least 92% | 96.48% (7,286 of 7,552) | `make check-gating` on the final netlist, r39 |
| Idle power | at most 15% of full load | 11.8% (5.306 of 44.799 mW, cells and SRAMs, typical, with SPEF, over the bench's idle window); 11.3% in r37 | own power check on r39's routed netlist |
| Two-ink power | at most 45% of full load | 41.7% (18.691 of 44.799 mW); 45.7% in r37, before the unit gate enables | own power check on r39's routed netlist |
| Full-load power | reported | 52.5 mW at typical over the whole full_load run, cells, SRAMs and pads (clock 17.6, pads 12.8, SRAMs 3.5 mW); 39.8 mW without the pads | sign-off's power check, r39 |
| Fire strobe | within 6 core cycles of the encoder edge | 5.00 core cycles (58.8 ns) at worst, over every strobe of the bench's runs on the RTL | bench, 3567e2c |
| Mutants caught | 85% of 30, 70% of 20 | 93% (28 of 30) and 85% (17 of 20) | sign-off r39 |
| Coverage, lines and branches | 90% | 99.4% and 97.2% | sign-off r39 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make check-tm2`, r39 |
| Signals above Metal5 | none | none outside the pad cells and bond pads | `make check-top-layer`, r39 |
| Scan shift, every chain | passes | passes on the final netlist (nine chains, 746 to 747 and 1,290 flops) | `make check-scan`, r39 |
| BSDL, IDCODE, capture value, 12-macro BIST | match | pass on the final netlist (BIST done 252.1 us after the request) | `make check-bsdl`, r39 |
| Clock slew at every tree pin | Liberty and SDC limits | every pin within its limit at each corner and mode (15,651 clock pins in func) | `make check-clock-slew`, r39 |

Sign-off on the r39 database gives SIGNOFF OPEN with 26 checks passed: every miss is in
`signoff/pending`.

| Group | Passed | Open |
|---|---|---|
| project | lock, goals (340.02 Mpixel/s, die area) | none |
| function | design, bench, coverage, mutants, gatesim (all runs on the final netlist) | none |
| logic | size, structure, equiv, rtl, crossings (14 of 14) | none |
| timing | parasitics, corners, sdc, constrained, exceptions, clocks | slack (setup -0.56 ns at slow, -0.73 ns in MBIST; hold -0.012 ns at fast on 2 pins), electrical (11 slew and 14 capacitance pins at slow) |
| layout | placement, grid, macros, antenna, power (52.5 mW at full load, typical), ir (0.50%, limit 1.6%) | routing (only the 70 bond pads on TopMetal2, a limit of the command) |
| decks | drc, lvs | none |

Worst slack by mode and corner (ns; sign-off r39). Setup includes recovery and the port budgets.

| Mode | Corner | Setup | Hold |
|---|---|---|---|
| func | slow | -0.56 (25 endpoints, -5.72 in all) | +0.080 |
| func | typical, fast | +2.91, +3.50 | +0.080, -0.012 (2 endpoints) |
| scan_shift | slow, typical, fast | +22.24, +29.08, +32.77 | +0.080, +0.080, -0.012 |
| mbist | slow | -0.73 (26 endpoints, -6.45 in all) | +0.080 |
| mbist | typical, fast | +2.91, +3.50 | +0.080, -0.012 |
| bscan | slow | -0.56 | +0.080 |
| bscan | typical, fast | +4.20, +6.51 | +0.080, -0.012 |

The run wrote its figures to `runs/signoff.csv`: cell area 853,510 um2, 37,732 placed cells, 4.20 m of
wire, 312,665 vias. Power and IR with each workload (`make power-workloads`, sign-off's own checks
with `-D workload=NAME`, whole-run averages) are in `runs/r39_power_ir.txt`. The own checks beside
sign-off ran at cbc7a68 on r39's files: scan, four-state, gating, BSDL and BIST, TopMetal2 spacing,
clock slew and signals above Metal5 pass, and the floor plan check passes.

Figures from placed and tree databases rest on estimated parasitics.

## Running it

`make ci` is the test command. It runs the model's self-checks, the unit benches, the equivalence
proofs of surviving mutants, the sign-off tool's lock, design, bench, coverage and mutant checks,
synthesis through global placement with the floor plan and scan chain check, and the early sign-off
run on the placed database. The sign-off tool's checks and the layout half run side by side, and the
whole takes about 11 minutes on 15 cores.

The flow runs stage by stage, each from the database of the stage before: `make synth`,
`floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` and `gds` (seal ring and fill).
`make views` writes the hand-off views under `build/phdp/views/`: GDS, LEF, netlist (also with
supplies, for LVS), SPEF, a Liberty timing model for each corner and the SDC of each mode.
`make signoff` builds all of it and then runs `signoff run signoff/phdp.toml --record` and our own
checks on the final files. From synthesis to the ECO stage's database it took 45 minutes on 8 threads
in r38 (four ECO passes add about 10 minutes), sign-off about an hour (DRC alone 57 minutes), and the
own checks beside it 1 h 45 min, most of it the two-ink power run on the routed netlist.
`FINAL_STAGE=route` takes the routed database as the final one without the ECO stage, which is how the
full passes r27 and r28 were made.

`make checks` runs our own checks (four-state power-up, gated-flop share, scan shift, BSDL and
memory BIST through the TAP, TopMetal2 spacing, signals above Metal5, clock slew, power ratios), and
`make test-checks` shows each of them failing on a bad input. `make power-groups` splits the three
power runs by instance group (clock trunk, trees behind the gates, SRAMs, flops, logic).
`make power-workloads` runs sign-off's power and IR checks with each workload. `make -C tb all` runs
every bench run, and all 14 pass, reset_crossings_falling among them. Sign-off takes twelve runs at
most, so its list has reset_crossings_both, which runs the rising and the falling reset sweep in
turn. `make -C tests/formal` runs the equivalence proofs of surviving mutants with their bad
inputs. `make check-floorplan` holds the placed design to the floor plan and scan targets.

Sign-off's routing check counts the 70 signal bond pads as nets above Metal5, since the die's terminals
are those pads on TopMetal2, the layer that the bond wire lands on. Our own check (`make
check-top-layer`) stands in for that item: it finds no signal wire, via, special wire, terminal or pin
above Metal5 outside the pad cells and bond pads on r39's database, and it fails a copy with one
TopMetal1 segment added in the core.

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

- Setup at slow: -0.56 ns from the dot ring's write_head into its half_state registers and 24 other
  endpoints, and -0.73 ns in MBIST from the run register into the nozzle table's A_MEN. Our own STA of
  the final database with the flow's extraction reads +0.06 ns on the same netlist; sign-off's slow
  extraction reads about 0.5 ns worse on these long-wire paths, and the ECO stage repairs on the
  flow's. A trial pass on sign-off's own parasitics repaired to +0.018 ns, but its own route left
  -0.03 ns and 5 antenna nets on the flow's extraction (`runs/r39_four_eco_passes.rst`), so such a pass
  needs the convergence of the others before it joins the flow.
- Hold at fast: -0.012 ns on two of the nozzle table's A_DIN pins in every mode.
- Slew and capacitance at slow: 11 and 14 pins, 4 and 3 capacitance pins at typical and fast. Most
  slew misses are SRAM inputs at 0.60 to 0.65 ns against their 0.595 ns (worst the nozzle table's
  A_BIST_EN at 1.09 ns against 1.0 ns), and the capacitance misses are long-wire buffers of the repair
  (worst 401 fF against 300 fF) and SRAM A_DOUT pins (to 82 fF against 64 fF). The ECO stage buffers
  at their drivers only the nets that its own extraction shows within 15% of the slew limit, and a net
  that an sg13g2_buf_8 already drives, or an SRAM output, needs its load split instead.
- The crossbar's tree reaches all six banks and ends about 1 ns after the other units at slow; the
  tree stage brings the others to the mean, not to the crossbar, since raising them all cost about 1 ns of
  setup after the tree's repair (r38a). The lanes' paths into the crossbar carry the hold delay cells.
- The STATUS snapshot: while rst_n is low, and until the core loads its first snapshot after the
  reset, a Capture-DR can show the snapshot from before the reset without the stale bit when the last
  request left the toggle low. The core's one answer bit cannot tell the TAP that it was reset. The
  interface note states it, and no bench run captures in that window.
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
- The fill covers the northeast square, which the floor plan keeps clear of everything else; the
  analog group's block must replace it there.
- The error clamps of the lane are reached only by the lane's unit bench, since legal streams from
  zero errors stay within about 42 of zero.
