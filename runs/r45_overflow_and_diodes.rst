Release run r45
===============

r45 takes on the last own miss of r44, the global-route overflow of the route stage, and moves the
antenna fix of r44 into the ECO passes, where it belongs. It was built from synthesis in a fresh clone
with ``build`` linked to an empty folder: ``make build/phdp/final.gds views NUM_CORES=8`` at 805d111
(71 minutes). The clone was then brought to dc12f4b, which changes only the pending list and the run
table, and ``make signoff NUM_CORES=8`` ran there with every build target up to date.

Global-route overflow
---------------------

r44's route stage left three Metal5 cells one track over after the global router's ten rounds of
rerouting, two at a capacity of 25 and one over the nozzle table memory, where a single net crosses a
cell of no capacity:

.. code-block:: text

   comment: capacity:25 usage:26 overflow:1   (1137.6, 2498.4) - (1144.8, 2505.6)
   comment: capacity:0 usage:1 overflow:1     (2289.6, 2462.4) - (2296.8, 2469.6)  net6898
   comment: capacity:25 usage:26 overflow:1   (2001.6, 590.4) - (2008.8, 597.6)

The detailed router cleared them, but the target is none before the detailed route. A probe on r44's
tree database (own folder, 4 threads) with 30 rounds in place of 10 reached no overflow in the
twelfth round, with the same wire length (4.95 m of guides). The route stage now
allows 30 rounds. In r45 the route stage's global route ended with no overflow after 13 rounds, and
every ECO pass's incremental global route had none.

Diodes in the ECO passes
------------------------

Each ECO pass routes again the nets of the cells that it added, resized or moved, and up to r44 it
found those by the cell class CORE. A diode is CORE ANTENNACELL, so a net that gained one kept its
wire, and the router joined the diode from the nearest metal above the segment that broke the rule.
r44 needed a separate antenna stage after the passes for the four nets that kept their ratio. The
passes now count diodes among the changed cells, and the antenna nets fall pass by pass:

.. list-table::
   :header-rows: 1

   * - Nets over the antenna ratio after the route
     - r44
     - r45
   * - pass 1
     - 43
     - 52
   * - pass 2
     - 11
     - 12
   * - pass 3
     - 7
     - 1
   * - pass 4
     - 6
     - 0
   * - pass 5
     - 5
     - 0
   * - antenna stage
     - 5, 1, 0 by round
     - 0 in its first round, nothing done

The antenna stage and the closing pass stay in the flow as a guard. On r45 neither changed anything.

Chain ends and port procs
-------------------------

The scan port balance now takes the chain ends from the chain list, two for each core_clk chain, and
stops on a list with no core_clk chain or an empty one (seen to fail on a two-chain list with an empty
core_clk chain). The link and scan port balance share one proc for a clock's mean arrival and one for
a buffer in front of a pin. The tree stage of r45 matched r44's to the picosecond:

.. code-block:: text

   LINK PORT BALANCE 2 root and 35 leaf buffers, mean over every link_clk register 2.125 ns
   SCAN PORT BALANCE 14 buffers, mean over every core_clk register 5.433 ns
   TIMING cts slow setup wns 0.136 tns 0.000 hold wns 0.050 tns 0.000

Results
-------

``make signoff`` at dc12f4b gave SIGNOFF OPEN with 28 checks passed, in 95 minutes. The one open item
is the routing check's bond-pad item, the ``tool:`` row. The own checks other than power, and the floor
plan check, passed beside it.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1700 s
   PASS  slack        81 of 81 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 5712 s
   SIGNOFF OPEN phdp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - r44
     - r45
   * - Global-route overflow, route stage (flow)
     - 3
     - 0
   * - Nets over the antenna ratio after the fifth pass (flow)
     - 5
     - 0
   * - Setup, slow (func, mbist, bscan)
     - +0.072 ns
     - +0.045 ns
   * - Hold, fast / slow
     - +0.051 / +0.061 ns
     - +0.051 / +0.127 ns
   * - Port skew at slow: link_clk, core_clk in scan_shift, tck in bscan
     - 0.255, 0.801, 2.659 ns
     - 0.367, 0.865, 2.619 ns
   * - Clock-pin slew at typical
     - 123 ps
     - 117 ps
   * - Placed cells, cell area
     - 37,832, 855,813 um2
     - 37,887, 855,863 um2
   * - Wire, vias
     - 4.21 m, 313,756
     - 4.19 m, 309,306
   * - IR drop at full load, VDD / VSS
     - 0.491% / 0.366%
     - 0.505% / 0.366%
   * - Power at full load with pads (typical)
     - 52.61 mW
     - 52.50 mW
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0

The worst setup path moved from the crossbar's gather registers to the dot ring
(``write_head[1]`` to ``half_state[1][0]``), which the flow's last pass read at +0.045 ns too. The
flow's own slow setup after the closing pass was +0.045 ns, against +0.007 ns on r44, where sign-off
read +0.072 ns.

Our power check ran beside sign-off and passed: idle 11.8% (5.294 of 44.769 mW) and two-ink 41.7%
(18.676 mW) of full load, against 12.1% and 41.9% on r44. Its two-ink bench run took 9,967 seconds,
where r44's took 8,349 with less running beside it. The limit is 10,800 seconds, so a slower machine or
a fuller one can stop it, and the check then fails.

``signoff run signoff/phdp.toml --release`` on the same build (own output folder, 6 threads) gave
SIGNOFF FAIL with 29 checks passed, failing only routing, the bond-pad item on the pending list.
Sign-off's power and IR by workload (``make power-workloads``) are in ``runs/r45_power_ir.txt``.

Nothing was left unrun. The layout picture of r45 is ``runs/layout.png``.
