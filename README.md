# Vanadinite-PHDP

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels and configuration packets from the printer's main controller over a 32-bit
forwarded-clock link, halftones them with four-level Floyd-Steinberg error diffusion on four
lanes, applies per-pass weave masks and moves the dots of failed nozzles to another pass, and
streams 2-bit drop codes to the head on 20 serial lanes with four fire strobes. It is one flat
level, `phdp`, in IHP SG13G2 at an 85 MHz core clock, with 12 SRAM macros and 91 pads.

![Floor plan with its clock tree](runs/layout.png)

The design is not signed off. The RTL, model and bench are complete, and the bench passes with
its mutant and coverage bars. The flow reaches placement with scan chains stitched and a first
clock tree. Routing, GDS and the full sign-off run are open.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, full load | at least 340 Mpixel/s | 340.02 Mpixel/s | bench `test=full_load` in CI, 578abf0 |
| Lanes | 3 to 5 | 4 | r00, bf8d69d |
| Placed cells | about 32,000 | 29,542 placed with scan; 37,094 after the tree and its hold repair | r11, 7db221a; r19, 240f01d |
| Utilization of the free core | 53% | 54.4% | r11, 7db221a |
| Die | about 1.3:1, taller than wide | 2740 x 3560 um (1.30) | r11, 7db221a |
| Setup slack, slow corner, func, placed | no worse than -0.59 ns | +0.40 ns at placement, -1.24 ns at global route | r11, 7db221a |
| Global-route overflow at placement | 0 | 195 | r11, 7db221a |
| Setup and hold after the tree, slow corner | met | setup -1.48 ns, hold -2.83 ns (fast -5.55 ns); skew 3.8 ns | r19, 240f01d |
| Flops behind a clock gate | at least 92% | 96.5% (7,340 of 7,603) | `make check-gating` on the first synthesis, 276e727 |
| Idle power | at most 15% of full load | 4.5% (estimate) | `make check-power` on the synthesised netlist, 4833d07 |
| Two-ink power | at most 45% of full load | 37.0% (estimate) | `make check-power` on the synthesised netlist, 4833d07 |
| Mutants caught | 85% of 30, 70% of 20 | 90% and 85% | CI's `signoff --only ...,mutants`, 578abf0 |
| Coverage, lines and branches | 90% | 99.4% and 97.1% | CI's `signoff --only ...,coverage`, 578abf0 |
| Timing in every mode at slow and fast, IR drop, DRC, LVS | as locked | not run | |

Figures from placed and tree databases rest on estimated parasitics. The power figures come from
the synthesised netlist with no wires and ideal clocks, so they are estimates.

## Running it

`make ci` is the test command. It runs the model's self-checks, the unit benches, the sign-off
tool's lock, design, bench, coverage and mutant checks, synthesis through global placement with
the floor plan and scan chain check, and the early sign-off run on the placed database. It takes
about 20 minutes on 8 cores. `make synth`, `make floorplan`, `make pdn`, `make place` and
`make cts` run the flow stage by stage, each from the database of the stage before.
`make checks` runs our own checks (four-state power-up, gated-flop share, scan shift, BSDL and
memory BIST through the TAP, TopMetal2 spacing, clock slew, power ratios), and `make test-checks`
shows each of them failing on a bad input. The scan shift, clock slew and TopMetal2 checks need the
final netlist, database and GDS, so they fail until those exist.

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

- The clock tree's skew is 3.8 ns, since the tree builder does not balance the gated subtrees
  against each other, which leaves setup and hold unmet after the tree. The SRAM clock pins now
  lead their wrapper registers by 0.65 to 0.99 ns, as planned. The worst fast-corner hold paths
  are the head outputs against the forwarded clock, where the flow's two-corner session mixes
  the generated clock's latencies.
- Global route keeps 195 overflow at the east column's lower channel mouth and the ring channel.
- Routing, antenna repair, fill, ECO, GDS with seal ring, the hand-off views and the full sign-off
  run have not been done. `make signoff` does not exist yet.
- The power figures are estimates on the synthesised netlist until the routed netlist with
  extracted parasitics exists.
- Six mutants survive the bench, each judged unobservable at the pins but not proved so: the
  mask-unit and bank busy terms of the idle condition (the ring half and the decoder's job count
  hold the core busy over the same cycles), an unreset gate-enable register that reloads on the
  first clock in reset, extra reads of ring memory 0 that nothing uses, a context register that
  reloads the same value, and a March C- end condition on one small memory that a good memory
  cannot show.
- The error clamps of the lane are reached only by the lane's unit bench, since legal streams from
  zero errors stay within about 42 of zero.
