# Vanadinite-PHDP

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels and configuration packets from the printer's main controller over a 32-bit
forwarded-clock link, halftones them with four-level Floyd-Steinberg error diffusion on four
lanes, applies per-pass weave masks and moves the dots of failed nozzles to another pass, and
streams 2-bit drop codes to the head on 20 serial lanes with four fire strobes. It is one flat
level, `phdp`, in IHP SG13G2 at an 85 MHz core clock, with 12 SRAM macros and 91 pads.

![Routed chip after the ECO stage's third pass (r37)](runs/layout.png)

The design is not signed off. The fourth full pass (r37, built at 4db56d6 by `make signoff` and its
sign-off run again at the same commit after two stale rows came out of `signoff/pending`) gives
SIGNOFF OPEN. DRC and LVS are clean, hold is met in every mode at every corner, and the rtl,
routing-short and TopMetal2 spacing misses of r35 are gone. What stays open is in `signoff/pending`:
reset recovery, a few setup paths, link_credit's output budget, the link_clk port skew, slew and
capacitance on about 70 pins, 2 antenna nets, and the two-ink power ratio (45.7%, limit 45%). The 70
bond pads that the routing check lists above Metal5 are a limit of the command, and our own check
stands in for it.

The flow files at the head differ from 4db56d6 only in a1b9107, which made the link port balance one
shared proc; the tree stage run again with it on r37's placement gave the same tree and timing.

The ECO stage now repairs the routed database in three passes, each on the last pass's extraction,
and routes only the nets it touched, so the clock tree keeps its wires and the hold fixes stay valid.
The boundary-scan mode times the tester's pins on the edges that IEEE 1149.1 gives. The lane row bits
that could hold only one value are constants in the RTL.

## RTL freeze and outline

The RTL was frozen at 6ec0d51. Later RTL changes need a reason from a report, a review or a failing
test; the last one (b17a284, 4cffd5e) made the lane row bits constants, for sign-off's rtl check.
The outline comes from the 53% rule on the frozen synthesis (542,935 um2 of standard cells):
the die is 2,745 um by 3,570 um (9.80 mm2) and the core 2,045 um by 2,870 um. The placed netlist with
scan fills 53.3% of the free core (r21), and 54.5% once the fanout trees are in (r25).

## Targets and results

Figures marked r37 come from the sign-off run on r37's ECO-stage database (`signoff run
signoff/phdp.toml --record`, 8 threads, at 4db56d6) and our own checks beside it in `make signoff`,
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, full load | at least 340 Mpixel/s | 340.02 Mpixel/s on the RTL | sign-off r37 |
| Lanes | 3 to 5 | 4 | r00, bf8d69d |
| Placed cells | about 32,000 | 37,684 placed, with scan, fanout trees, clock and delay buffers and 705 antenna diodes; sign-off's size check counts 24,393 logic cells | sign-off r37 |
| Utilization of the free core | 53% | 53.3% at placement (54.5% with fanout trees) | r21, 9f7721e; r25, 8787c19 |
| Die | about 1.3:1, taller than wide; at most 9,800,000 um2 | 2,745 x 3,570 um (1.30), 9,799,650 um2 | sign-off r37 |
| Global-route overflow | 0 | 18 in the route stage (90 in r36); 0 in each ECO pass | r37, 4db56d6 |
| Router markers after detailed route | 0 | 0 after each of the three ECO passes' routes; 0 in sign-off's routing check | sign-off r37 |
| Antenna | no violation | 2 nets (184 in r35) | sign-off r37 |
| Setup, func slow | met | -0.40 ns on 11 endpoints (dot ring into the head serializer); recovery -2.14 ns on 98 reset pins; link_credit -0.60 ns | sign-off r37 |
| Hold, every mode | met | met: +0.006 ns fast, +0.077 ns slow (r35: -0.015 fast, bscan -2.54, scan_shift -0.40) | sign-off r37 |
| LVS | clean | clean | sign-off r37 |
| DRC | clean | clean (0 markers) | sign-off r37 |
| Static IR drop | 2% at 1.25 times full load | 0.55% (6.58 mV) at the full-load workload (limit 1.6% there) | sign-off r37 |
| Flops behind a clock gate | at least 92% | 96.5% (7,286 of 7,549) | `make check-gating` on the final netlist, r37 |
| Idle power | at most 15% of full load | 11.3% (5.099 of 45.176 mW, cells and SRAMs, typical, with SPEF, over the bench's idle window); 13.2% in r35 | own power check on r37's routed netlist |
| Two-ink power | at most 45% of full load | 45.7% (20.656 of 45.176 mW): over the limit; 46.7% in r35 | own power check on r37's routed netlist |
| Full-load power | reported | 53.0 mW at typical over the whole full_load run, cells, SRAMs and pads (clock 17.7, pads 12.8, SRAMs 3.6 mW) | sign-off's power check, r37 |
| Fire strobe | within 6 core cycles of the encoder edge | 5.00 core cycles (58.8 ns) at worst, over every strobe of the bench's runs on the RTL | bench, 3567e2c |
| Mutants caught | 85% of 30, 70% of 20 | 90% and 85% | sign-off r37 |
| Coverage, lines and branches | 90% | 99.4% and 97.1% | sign-off r37 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes | `make check-tm2`, r37 |
| Signals above Metal5 | none | none outside the pad cells and bond pads | `make check-top-layer`, r37 |
| Scan shift, every chain | passes | passes on the final netlist (nine chains) | `make check-scan`, r37 |
| BSDL, IDCODE, capture value, 12-macro BIST | match | pass on the final netlist (BIST done 252.1 us after the request) | `make check-bsdl`, r37 |
| Clock slew at every tree pin | Liberty and SDC limits | every pin within its limit at each corner and mode (15,437 clock pins in func) | `make check-clock-slew`, r37 |

Sign-off on the r37 database. The verdict is SIGNOFF OPEN with 24 checks passed: every miss is in
`signoff/pending`. Of our own checks beside it, 7 passed and the power ratios failed on two-ink.

| Group | Passed | Open |
|---|---|---|
| project | lock, goals (340.02 Mpixel/s, die area) | none |
| function | design, bench, coverage, mutants, gatesim (all runs on the final netlist) | none |
| logic | size, structure, equiv, rtl, crossings (14 of 14) | none |
| timing | parasitics, corners, sdc, constrained, exceptions | slack (recovery, setup, link_credit), clocks (link_clk port skew 1.34 ns, typical clock slew on 26 pins), electrical (68 slew, 44 capacitance, 8 fanout pins at slow) |
| layout | placement, grid, macros, power (53.0 mW at full load, typical), ir (0.55%, limit 1.6%) | antenna (2 nets), routing (only the 70 bond pads on TopMetal2, a limit of the command) |
| decks | drc, lvs | none |

Worst slack by mode and corner (ns; sign-off r37). Setup includes recovery.

| Mode | Corner | Setup | Hold |
|---|---|---|---|
| func | slow | -2.14 (recovery, 98 reset pins, -126.2 in all); setup -0.40 (11, -2.41); link_credit -0.60 | +0.077 |
| func | typical, fast | +1.85, +2.78 | +0.057, +0.006 |
| scan_shift | slow, typical, fast | 22.49, 29.16, 32.73 | +0.077, +0.057, +0.006 |
| mbist | slow | -2.14 (recovery); setup -1.44 (MBIST run register into the nozzle table's A_MEN, 17 endpoints); link_credit -0.60 | +0.077 |
| mbist | typical, fast | +1.85, +2.78 | +0.057, +0.006 |
| bscan | slow | -2.14 (recovery); setup -0.40 | +0.077 |
| bscan | typical, fast | +3.37, +5.72 | +0.057, +0.029 |

The run wrote its figures to `runs/signoff.csv`: cell area 849,985 um2, 37,684 placed cells, 4.30 m of
wire, 317,475 vias. Power and IR with the idle and two_ink workloads (`make power-workloads`, sign-off's
own checks with `-D workload=NAME`) are in `runs/r37_power_ir.txt`.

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
checks on the final files; from synthesis it takes about three and a quarter hours on 8 threads
(1 h 15 min to the ECO stage's database, the two-ink power run 1 h 45 min). `FINAL_STAGE=route` takes the routed database as the final one without
the ECO stage, which is how the full passes r27 and r28 were made.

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
above Metal5 outside the pad cells and bond pads on r37's database, and it fails a copy with one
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

- Reset recovery: -2.14 ns at slow on 98 reset pins. Hold repair put delay cells on the shared core
  reset tree for the removal checks of registers whose clock comes late, and the same tree reaches
  registers whose clock comes early; core_clk's latencies run from 4.4 to 8.5 ns across the gated
  trees. A reset tree split by clock latency, or trees closer in latency, is the next step.
- The link port registers: sign-off measures them against the mean arrival over every link_clk
  register, 2.08 ns at slow, which the FIFO array sets, and they are clocked at 3.3 to 3.4 ns (port
  skew 1.34 ns, limit 0.5 ns). The ECO stage's port balance, which evens out the port registers among
  themselves, made it worse and took the credit register's clock to 3.39 ns, so link_credit misses its
  output budget by 0.60 ns (3.67 ns through the pad into the 5 pF board load). The port tree must reach
  every port register in about 2.1 to 2.5 ns from the pad; that is a tree-stage design.
- Slew and capacitance: 68 and 44 pins at slow. The ECO session repairs without parasitic estimates for
  the nets that it buffers (EST-0027), so a buffered long net comes back long (worst 6.15 ns on a 475 um
  link-band net, and a buf_1 long-wire buffer of the repair at 456 fF). Eight drivers have more than 8
  loads, among them clock-gate tree roots with 16, which the tree stage must split.
- Setup: -0.40 ns from the dot ring's write_head into the head serializer (11 endpoints), and in MBIST
  -1.44 ns from the run register into the nozzle table's A_MEN (17 endpoints).
- Antennas: 2 nets, those of the third ECO pass's own route; a fourth pass, or stopping only when a pass
  leaves none, would take them.
- Two-ink power: 45.7% of full load in r37 (limit 45%; 46.7% in r35), idle 11.3%. The power split by instance group
  (`runs/r35_power_groups.txt`, from r35) puts the always-running core_clk trunk at 2.3 mW and the link_clk
  tree ahead of its gates at 1.8 mW; two-ink power over idle comes from the trees behind the unit gates
  (45%) and gated flops (28%). The crossbar, job sequencer, seam store, packet decoder and the FIFO's read
  side are clocked in 66% of two_ink's cycles while the lanes work in 33%, because their gates open
  whenever a job is pending or the FIFO holds a word. Enables that follow each unit's own accesses are an
  RTL change that we have not made; they would save up to 3 mW at two_ink (an estimate from r35's
  activity).
- Mutants: six survive the bench. The pixel stage clock enable without its reset is proved equal to the
  design at the outputs of the job sequencer and pixel stage (`tests/formal`), with inputs from
  registers that core reset clears taken as low in reset. The extra reads of ring memory 0 pass a proof
  that assumes no ring read while memory 0's collar holds the macro, which nothing proves yet (`make -C
  tests/formal open`). The mask-unit busy term of the idle condition is observable: after a mask table
  packet the mask unit stays busy for three cycles in which nothing else is, so with MBIST requested
  during the packet the mutant starts the run three cycles early and the collar drops the last entry's
  write; a complete run rewrites the table, the interface note fixes neither the run's end time nor the
  table after an aborted run, and the bench has no test for it. The bank busy term, the reload of
  start_pass_log2n and the March C- end condition of ring memory 1 are argued but not proved, since each
  argument needs the whole core.
- The fill covers the northeast square, which the floor plan keeps clear of everything else; the
  analog group's block must replace it there.
- The error clamps of the lane are reached only by the lane's unit bench, since legal streams from
  zero errors stay within about 42 of zero.
