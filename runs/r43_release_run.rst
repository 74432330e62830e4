Release run
===========

r43 is the release run. It was built from synthesis in a fresh clone of the repository, with
``build`` linked to an empty folder, by ``make build/phdp/final.gds views NUM_CORES=8`` at ac3f99a
(66 minutes from synthesis to the views). The clone was then brought to 8453581, which changes only
the pending list and the run records, so that ``make signoff NUM_CORES=8`` at 8453581 found every
build target up to date and ran sign-off (``signoff run signoff/phdp.toml --record``) and our own
checks on the final files. Before that, ``signoff run --only timing`` on the same files (its own
``--out``) gave the figures for the pending list.

The flow is r42's (corner parasitics, three full and two finishing ECO passes, bus pins found by the
step that buffers the nets over the limits). Its route differs from r39's to r42's, which all came
from r39's route: the start of the first ECO pass read -1.84 ns at slow against r42's -2.00 ns, and
global route left 8 overflows (7 on Metal5) where r39 left 1.

ECO passes
----------

.. list-table:: r43's ECO passes (flow, slow corner, ns)
   :header-rows: 1

   * - Pass
     - Start setup (TNS)
     - Diodes
     - Nets buffered / drivers resized
     - Cells touched
     - Repaired setup / hold
     - Antenna nets out
   * - 1
     - -1.844 (-62.4)
     - 525
     - 69 / 0
     - 626
     - +0.036 / +0.090
     - 48
   * - 2
     - -0.330 (-0.6)
     - 108
     - 21 / 0
     - 107
     - +0.010 / +0.110
     - 7
   * - 3
     - -0.984 (-1.7)
     - 8
     - 4 / 0
     - 35
     - +0.021 / +0.107
     - 4
   * - 4 (finishing)
     - -0.566 (-0.6)
     - 6
     - 0 / 5
     - 6
     - +0.028 / +0.105
     - 0
   * - 5 (finishing)
     - +0.028
     - 0
     - 0 / 0
     - 0
     - +0.028 / +0.105
     - 0

The fifth pass found nothing to do, so the final route is the fourth pass's, and the flow's last
figure (+0.028 ns) is sign-off's.

Sign-off
--------

``make signoff`` at 8453581 gave SIGNOFF OPEN with 26 checks passed in 84 minutes, most of them
DRC's (4,513 s). Open are electrical, clocks and routing, each with its row in the pending list.

.. list-table:: r43 at sign-off
   :header-rows: 1

   * - Item
     - r39
     - r43
   * - Setup, worst mode at slow (ns)
     - -0.726 (mbist), -0.556 (func)
     - +0.028 in func, mbist and bscan
   * - Hold, worst at fast (ns)
     - -0.012
     - +0.052
   * - Slew / capacitance pins at slow
     - 11 / 14
     - 1 / 0 (pad_test_mode/p2c at 1.243 ns against 1.2 ns)
   * - core_clk port skew in scan_shift at slow (ns)
     - 1.472
     - 1.592 (limit 1.5)
   * - link_clk port skew at slow (ns)
     - 0.434
     - 0.310
   * - Clock-pin slew at typical (ps)
     - 140
     - 131
   * - Placed cells, cell area (um2)
     - 37,732, 853,510
     - 37,869, 855,999
   * - Wire, vias
     - 4.20 m, 312,665
     - 4.20 m, 312,603
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop at full load, VDD / VSS
     - 0.504% / 0.365%
     - 0.501% / 0.365%
   * - Power, full_load run with pads (mW)
     - 52.53
     - 52.59

Coverage stays at 99.4% of lines and 97.2% of branches, and the mutants at 93% (28 of 30) and 85%
(17 of 20), with the same five survivors. The routing check's top-layer item still lists the 70 bond
pads with signoff 1.6d, and check-top-layer passes on r43.

The electrical miss is the test_mode net behind its pad. The step that buffers the nets over the
limits skips every pin named pad_*, which was meant for the pads' outside pins. A full ECO pass on
r43's final database that skips only those (its own folder, 4 threads) buffered the net, and our own
STA of its extraction found the pin within its limit, with one new buffer 30 fF over its load limit
that only a finishing pass after it would resize. That change waits for a run with all five passes.

The port skew miss is a scan chain tail on a gated leaf 1.6 ns before the mean of the core_clk port
registers in scan_shift. The tree stage balances the link port registers, not the scan ones, and the
ECO passes leave the tree alone, so the spread moved with the route alone: 1.472 ns in r39, 1.442 in
r41, 1.535 in r42 and 1.592 in r43.

Own checks
----------

The own checks ran beside sign-off, as ``make signoff`` runs them. Seven of eight passed on r43's
files: four-state on the RTL and the netlist, gated flops (96.48%, 7,286 of 7,552), BSDL with the
12-macro BIST (done 252.1 us after the request), TopMetal2 spacing, scan shift through all nine
chains (747, 746, 747, 746, 747, 746, 747, 746 and 1,290 flops), clock slew at every tree pin and
signals above Metal5. The power check failed: its two-ink bench run on the routed netlist stopped at
the check's 7,200 s limit, where r39's took 5,806 s beside its own sign-off. The idle and full-load
runs ended. So ``make signoff`` failed, and it did not reach the floor plan check, which passed when
run alone afterwards (``make check-floorplan``, 53.7% of the free core).

``signoff run signoff/phdp.toml --release`` on the same files (its own ``--out``, 8 threads, 70
minutes) gave SIGNOFF FAIL with 27 checks passed, the record check among them; failed are routing,
clocks and electrical, the three items that the pending list holds, since a release allows none.

Sign-off's own power with each workload (``make power-workloads`` on r43's files, whole-run averages
with pads, ``runs/r43_power_ir.txt``) moved by under 0.2% from r39: 8.32, 38.04 and 52.59 mW against
8.30, 37.99 and 52.53 mW. That suggests, but does not show, that r39's shares (idle 11.8%, two-ink
41.7%) still hold.
