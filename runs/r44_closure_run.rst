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
