Closure run r44
===============

r44 takes on the two sign-off misses of r43 that were ours to fix, the test_mode pad pin's slew and
the core_clk port skew in scan_shift, and it is the new release run. It was built from synthesis in a
fresh clone with ``build`` linked to an empty folder: ``make build/phdp/final.gds views NUM_CORES=8``
at 61a3903 (67 minutes), then, after the antenna stage below was added, the same command at 7e58c68,
which rebuilt from the antenna stage on, since no input of the stages before it had changed. The clone
was then brought to da9e503, which changes only the pending list, and ``make signoff NUM_CORES=8`` ran
there.

Scan port skew
--------------

Sign-off measures the 16 scan port registers of core_clk (the first and last register of chains 0 to
7) against the mean over every core_clk register. On r43 the tail of chain 6 and the register beside
it sat on a gated leaf 1.64 ns before that mean on our own timing of the final database, 1.59 ns at
sign-off (limit 1.5). The unit gate balance of the tree stage works on whole unit gates, and this
leaf hangs below a lower gate.

The tree stage now reads the chain ends from the scan stage's list and puts a buffer in front of the
clock pin of each chain end that lies 0.9 ns or more before the mean, one a round, on estimated
parasitics. The ECO passes do the same on the extracted route with a window of 1.1 ns. A trial of the
tree stage alone on r43's placement (its own folder, 4 threads) gave the same timing as r43's tree
stage, to the picosecond at slow:

.. code-block:: text

   SCAN PORT _37262_/CLK   slow arrival 4.591 ns, -0.843 from the mean
   SCAN PORT _37265_/CLK   slow arrival 4.590 ns, -0.843 from the mean
   SCAN PORT BALANCE 14 buffers, mean over every core_clk register 5.433 ns
   TIMING cts slow setup wns 0.136 tns 0.000 hold wns 0.050 tns 0.000

On r44's route no ECO pass needed a buffer (worst chain end -0.820 ns on the third pass's
extraction), and sign-off reads 0.801 ns against 1.5 ns.

Test-mode pad pin
-----------------

The step that buffers the nets over the limits in each ECO pass skipped every pin named ``pad_*``,
which was meant for the pads' outside pins, whose board load is sign-off's. It now skips only those
(``pad_*/pad``) and the bond pads. The first pass buffered the test_mode net behind its pad
(``pad_test_mode/p2c`` at 1.289 ns against 1.2 ns on the route's extraction), and sign-off finds no
slew, capacitance or fanout pin over its limit on r44.

Antennas
--------

The five ECO passes ended with five nets over the antenna ratio, where r43's ended with none:

.. code-block:: text

   ECO eco_3: 7 nets over the antenna ratio after the route
   ECO eco_4: 6 nets over the antenna ratio after the route
   ECO eco: 5 nets over the antenna ratio after the route

Four of them came back in each of the last three passes, with three to five diodes each by the end.
A pass routes again only the nets of new or resized cells, and it finds those by the cell class
CORE, which a diode (CORE ANTENNACELL) is not. So a diode's net keeps its wire, the router joins the
diode from the nearest metal above the segment that breaks the rule, and the ratio stays (340 on
Metal3 at ``wire13122/A``, 472 on Metal4 at ``place8421/A``, against 200). Both of these pins are
small buffers at the end of a long wire.

A new stage (flow/antenna.tcl) runs after the fifth pass, in up to three rounds: each buffer pin that
breaks the ratio gets sg13g2_buf_8 (3.4 to 4 times the gate area of buf_2 and buf_1), the repair
places diodes and jumpers, and every net over the ratio loses its wires and is routed again. A
closing finishing pass then repairs on that route's extraction, and the final stage takes it.

.. code-block:: text

   ANTENNA round 1: 5 nets over the antenna ratio
   ANTENNA round 1: place8421 sg13g2_buf_2 to sg13g2_buf_8
   ANTENNA round 1: wire13122 sg13g2_buf_1 to sg13g2_buf_8
   ANTENNA round 2: 1 nets over the antenna ratio
   ANTENNA round 3: 0 nets over the antenna ratio
   ECO closing: 0 new or changed cells, wires of 0 nets cleared

A trial of the stage in its own folder on 4 threads went the same way (5, 1, 0 nets).

Setup after the fifth pass
--------------------------

Sign-off's timing of the fifth pass's route (``signoff run --only timing``, its own ``--out``) gave
setup -0.089 ns at slow in func, mbist and bscan, five endpoints with -0.335 ns in all, from lane 3's
slot register into the crossbar's gather register. The fifth pass had resized one cell on that path
(``hold12259``) and routed its two nets again, and the flow saw the new wire of the crossbar's write
flag (``u_bank_xbar.writing``, 167 fF) only at sign-off. The same net was one of the five antenna
nets. Routed again by the antenna stage, its driver's delay fell from 0.855 to 0.673 ns, and
sign-off's timing of the final route gives +0.072 ns. The closing pass found nothing to repair. Its
own worst figure, +0.007 ns at slow, is at a head_clk register (``u_fire_timer.head_fire[1]``),
where sign-off, with one corner loaded at a time, reads more than +0.072 ns. On core_clk paths our
STA of the final route reads +0.072 ns at ``u_bank_xbar.gather[63]``, as sign-off does. The path still carries nine delay cells from hold
repair, and +0.072 ns is thin: any later change near the crossbar should be judged on a new
extraction.

.. list-table:: r44's ECO passes and the stages after them (flow, slow corner, ns)
   :header-rows: 1

   * - Pass
     - Start setup (TNS)
     - Diodes
     - Nets buffered / drivers resized
     - Cells touched
     - Repaired setup / hold
     - Antenna nets out
   * - 1
     - -2.480 (-85.9)
     - 474
     - 66 / 0
     - 611
     - +0.035 / +0.060
     - 43
   * - 2
     - -1.107 (-2.3)
     - 83
     - 19 / 0
     - 105
     - +0.020 / +0.056
     - 11
   * - 3
     - -0.212 (-0.7)
     - 14
     - 5 / 0
     - 52
     - +0.008 / +0.054
     - 7
   * - 4 (finishing)
     - +0.009
     - 8
     - 0 / 14
     - 20
     - +0.009 / +0.064
     - 6
   * - 5 (finishing)
     - -0.125 (-0.1)
     - 15
     - 0 / 0
     - 1
     - +0.007 / +0.064
     - 5
   * - antenna stage
     -
     - 17, 2 jumpers
     - 0 / 2
     - 19
     -
     - 0
   * - closing (finishing)
     - +0.007
     - 0
     - 0 / 0
     - 0
     - +0.007 / +0.061
     - 0

Global route left 3 overflows in the route stage, all on Metal5 (r43 8), and the detailed router
cleared them to 0 markers.

The three are single cells of the routing grid; one of them (net6898 near 2,290 um, 2,462 um) has no
horizontal capacity at all.

Sign-off
--------

``make signoff`` at da9e503 gave SIGNOFF OPEN with 28 checks passed in 83 minutes, most of them DRC's
(4,958 s). The one open check is routing, whose only failing item is the 70 bond pads on TopMetal2,
the ``tool:`` row. Before it, ``signoff run --only timing`` on the same files (its own ``--out``)
showed that the pending rows for electrical and the scan port skew had nothing left under them, and
both rows were taken out.

.. list-table:: r44 at sign-off
   :header-rows: 1

   * - Item
     - r43
     - r44
   * - Setup, worst mode at slow (ns)
     - +0.028 in func, mbist and bscan
     - +0.072 in func, mbist and bscan
   * - Hold, worst at fast (ns)
     - +0.052
     - +0.051
   * - Slew / capacitance pins at slow
     - 1 / 0 (pad_test_mode/p2c at 1.243 ns against 1.2 ns)
     - 0 / 0
   * - core_clk port skew in scan_shift at slow (ns)
     - 1.592 (limit 1.5)
     - 0.801
   * - link_clk port skew at slow (ns)
     - 0.310
     - 0.255
   * - Clock-pin slew at typical (ps)
     - 131
     - 123
   * - Placed cells, cell area (um2)
     - 37,869, 855,999
     - 37,832, 855,813
   * - Wire, vias
     - 4.20 m, 312,603
     - 4.21 m, 313,756
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop at full load, VDD / VSS
     - 0.501% / 0.365%
     - 0.491% / 0.366%
   * - Power, full_load run with pads (mW)
     - 52.59
     - 52.61

Coverage stays at 99.4% of lines and 97.2% of branches, and the mutants at 93% (28 of 30) and 85%
(17 of 20), with the same five survivors.

Own checks
----------

The own checks ran beside sign-off, the power check in a make of its own beside the others, as ``make
signoff`` now runs them. The seven others passed in 7 minutes: four-state on the RTL and the netlist,
gated flops (96.48%, 7,286 of 7,552), BSDL with the 12-macro BIST (done 252.1 us after the request),
TopMetal2 spacing, scan shift through all nine chains, clock slew at every tree pin (15,660 clock
pins in func) and signals above Metal5. The floor plan check passed (53.7% of the free core).
The power check passed: idle 12.1% (5.416 of 44.889 mW) and two-ink 41.9% (18.801 of 44.889 mW),
cells and SRAMs at typical with the final SPEF, over the bench's windows (r43, run alone after its
release run: 11.9% and 41.7%). Its two-ink bench run took 8,349 s beside sign-off and the release run,
inside the new three-hour limit. ``make signoff`` reported no failure.

``signoff run signoff/phdp.toml --release`` on the same files (its own ``--out``, 8 threads) gave
SIGNOFF FAIL with 29 checks passed, the record check among them; failed is routing, the bond-pad item
that the pending list holds, since a release allows no open item.

Sign-off's own power with each workload (``make power-workloads`` on r44's files, whole-run averages
with pads, ``runs/r44_power_ir.txt``): 8.41, 38.09 and 52.61 mW for idle, two_ink and full_load.

Not checked
-----------

- ``global_route -end_incremental -congestion_report_file`` does not write its report at the path
  given. No ECO pass has left one, and the antenna stage's report appeared in the working folder
  under a garbled name. The overflow counts of those routes come from their logs.
- The antenna stage's routes are not seen by the flow's timing before the closing pass, which found
  nothing to repair on them; sign-off's timing is the check.
- The antenna stage mends what the ECO passes leave. The cause lies in the passes, which count only
  CORE cells as touched, so the fix at its depth is to count a new diode too; that change was not made,
  since it needs a full rebuild to show.
