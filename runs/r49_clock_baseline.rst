r49: release 1.2's clock networks, the baseline for 2.0
=======================================================

Release 1.2's base is r45's database. We ran ``make clock-report`` on r45's tree database
(``cts.odb``, placement parasitics) and on its final database with the slow and fast SPEFs of its views,
in func and mbist, one corner a session as sign-off times them. On the final database the report's
slack equals sign-off's (setup +0.045 ns at slow, hold +0.127 ns at slow and +0.051 ns at fast), and its
placed-cell count equals sign-off's 37,887, so the two count the same things.

Cells on the clock networks
---------------------------

Every cell that core_clk, link_clk, tck or head_clk passes through on its way to a clock pin, by the
step that made it.

=========================================  =====  =====  ==========================================
Role                                       tree   final  Cells
=========================================  =====  =====  ==========================================
tree buffers (tree builder)                2,236  2,236  1,436 buf_16, 800 buf_8
dummy loads (tree builder)                   404    404  305 inv_1, 29 inv_2, 40 inv_4, 29 buf_8, 1 buf_4
long-wire buffers (clock wire repair)        696    696  400 buf_8, 184 buf_16, 75 buf_2, 37 buf_4
gate drivers                                 242    242  buf_8
unit gate delays                              93     93  buf_2
port trees (link port, head clock, scan      79     87  buf_2, buf_8, buf_16
ends, inverted tck)
SRAM clock buffers                            12     12  buf_8
split buffers (nets over eight loads)         15     15  buf_8
RTL and synthesis cells                        2      2  head clock buffer, tck inverter
clock gates                                  242    242  slgcp_1
=========================================  =====  =====  ==========================================

That is 3,779 buffers and inverters on the tree database and 3,787 on the final one, besides the 242
gates, for 7,552 flops and 12 SRAMs. The database holds 2,379 hold cells at the tree stage (2,343
``dlygate4sd3_1``) and 2,669 at the end (2,628). Placed cells are 36,559 at the tree stage and 37,887
at the end.

Capacitance
-----------

Wire and pin capacitance driven by each part at the slow corner, in pF. At the tree stage the wire is
estimated from placement; on the final database it is extracted.

=====================  =============  ==============
Part                   tree (wire)    final (wire)
=====================  =============  ==============
core_clk trunk         5.39 (+1.55)   8.00 (+1.55)
behind core_clk gates  57.96 (+48.88) 85.18 (+48.89)
link_clk tree          2.37 (+1.03)   3.75 (+1.06)
behind link_clk gates  7.92 (+7.15)   10.88 (+7.15)
tck tree               1.06 (+0.95)   1.23 (+0.95)
behind tck gates       4.39 (+1.65)   6.76 (+1.65)
=====================  =============  ==============

The trunk ahead of the gates toggles in idle; everything behind the gates toggles only while its gate is
open. Behind the gates, the wire is 85 pF of the final database's 134 pF.

The first gates on core_clk and link_clk and what hangs behind them, final database (spread is half the
perimeter of the box around their registers):

=================================  ======  ========  ========  =======  ========
Gate                               regs    buffers   wire pF   pins pF  spread um
=================================  ======  ========  ========  =======  ========
bank crossbar (and bank wrappers)   1,401       704     27.22    13.32     3,468
job sequencer                       1,181       458     16.44     9.40     3,350
link FIFO write side                1,163       334     10.20     6.88       785
dot ring                              974       327      8.32     7.38     3,072
mask unit                             770       266      5.20     5.93     1,784
head serializer                       374       148      3.41     3.17     1,813
packet decoder                        199       100      3.80     1.78     2,304
seam store                            177       106      3.52     1.83     2,043
=================================  ======  ========  ========  =======  ========

The units' gates sit near the trunk, and the crossbar's, the job sequencer's and the dot ring's serve
registers over the whole core. The crossbar's gate clocks the six bank wrappers too, which stand at the
six banks.

Arrivals
--------

At the slow corner the mean core_clk arrival at a clock pin is 5.98 ns on the final database, against
an 11.76 ns period, from 2.78 to 9.84 ns. By unit (mean, max): crossbar 6.78 and 9.84, dot ring 6.51
and 7.29, job sequencer 5.69 and 6.92, lanes 5.67 and 6.83, mask unit 5.55 and 6.33. The SRAM clock
leads over their wrappers' registers are 0.83 to 0.97 ns at the six banks and 0.75 to 0.94 ns at the
ring, but 0.61 ns at the mask memory, 0.48 ns at the seam memory and 0.26 ns at the nozzle table, whose
taps missed the 0.7 ns aim. The worst clock-pin slew is 0.175 ns at slow.

Hold cells
----------

Each hold chain was followed back to its first driver that is not a hold cell and forward to its first
load that is not one. Of the final database's 2,669, 733 end at a flop's D pin, 445 at a scan input
(SCD), 325 at an SRAM input and 1,166 at a logic gate's input, from which the path goes on.

==========================================================  =====
Source unit to load unit and pin (final database)           cells
==========================================================  =====
head serializer to head serializer, D                         199
mask unit to mask unit, SCD                                   186
mask unit to mask memory, A_DIN                               101
crossbar to crossbar, D                                        66
error bank wrapper to error bank, A_DIN                        61
crossbar to crossbar, SCD                                      59
fire timer to fire timer, D                                    41
==========================================================  =====

The head serializer's and the fire timer's are in front of the 24 head_clk registers (head_data and
head_fire). Their hold slack at the fast corner is +0.06 to +0.14 ns with both corners loaded, as the
flow's repair sees it, and +2.57 to +2.65 ns with the fast corner alone, as sign-off times it: with both
corners loaded head_clk carries the slow corner's latency up to its divider at the fast corner too. So
about 240 of the 2,669 were added against a miss that sign-off does not see, and how many of them the
head registers need at the fast corner alone is for a repair with that corner alone to show.

Not run here: the power of each part, which only the own power check on a routed database gives
(release 1.2: full load 44.77 mW, idle 5.30 mW, two-ink 18.68 mW).
