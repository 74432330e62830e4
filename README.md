# Vanadinite-PHDP

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels and configuration packets from the printer's main controller over a 32-bit
forwarded-clock link, halftones them with four-level Floyd-Steinberg error diffusion on four
lanes, applies per-pass weave masks and moves the dots of failed nozzles to another pass, and
streams 2-bit drop codes to the head on 20 serial lanes with four fire strobes. It is one flat
level, `phdp`, in IHP SG13G2 at an 85 MHz core clock, with 12 SRAM macros and 91 pads.

The design is not signed off. The RTL, model and bench are complete and the bench passes. The
physical flow reaches placement. Clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, full load | at least 340 Mpixel/s | 340.02 Mpixel/s | bench `test=full_load`, e3ff7e7 |
| Lanes | 3 to 5 | 4 | synthesis r01, bf8d69d |
| Placed cells | about 32,000 | 27,516 placed (26,382 synthesised), before tree and scan | r01, bf8d69d |
| Utilization of the free core | 53% | 53.5% | r01, bf8d69d |
| Die | about 1.3:1, taller than wide | 2610 x 3390 um (1.30) | r01, bf8d69d |
| Setup slack, slow corner, func, placed | no worse than -0.59 ns | +1.59 ns (ideal clocks) | r01, bf8d69d |
| Global-route overflow at placement | 0 | 15,900 | r01, bf8d69d |
| Flops behind a clock gate | at least 92% | 98.2% in the core (synthesis estimate) | unit synthesis, 4047a98 |
| Mutants caught | 85% of 30, 70% of 20 | 83% and 80% | `signoff --only mutants`, e3ff7e7 |
| Timing at slow and fast in every mode, IR drop, power ratios, DRC, LVS | as locked | not run yet | |

Figures from the placed design rest on ideal clocks and placement parasitics, and are estimates.

## Running it

`make ci` is the test command. It runs the model's self-checks, the unit benches, the sign-off
tool's lock, design, bench and mutant checks, synthesis through global placement with the floor
plan check, and the early sign-off run on the placed database. It takes about 15 minutes on 8
cores. `make synth`, `make floorplan`, `make pdn` and `make place` run the flow stage by stage,
each from the database of the stage before.

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest, with the IHP SG13G2 kit. `build/` is
a work folder and is never committed.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface note, review table, BSDL |
| `rtl/` | Verilog, one module per file |
| `model/` | Python reference model and the case generator |
| `tb/` | chip-level testbench |
| `tests/` | unit benches and generated cases |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | synthesis settings and own Tcl stages, floor plan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Open items

Open items stand in `signoff/pending`. The bench misses the mutant bar by one mutant. The floor
plan overflows at global route near the ring memories' channel mouths. Scan insertion, the clock
tree, routing, GDS and the full sign-off run have not been done.
