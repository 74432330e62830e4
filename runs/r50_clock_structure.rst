r50: clock structure for 2.0, ideas at the tree stage
=====================================================

Each idea below was run as the tree stage on the same placement, the new base's (commit e067bcc: ECO 1
in the RTL, mirroring on one thread), with 4 threads, and judged by ``make clock-report`` on its tree
database with placement parasitics, one corner a session. T0 is that placement with release 1.2's tree
stage. Release 1.2's own tree database (r45) is the first row. Capacitance is at the slow corner, in pF,
wire plus pins. Arrivals are core_clk's at its clock pins at the slow corner.

====  =======  =====  =====  =========  ===========  ===========  ==============  =======  =======  ======
Run   placed   hold   clock  dummy      behind       trunk        arrival mean    setup    setup    SRAM
      cells    cells  cells  loads      gates                     (min, max) ns   func     mbist    leads
====  =======  =====  =====  =========  ===========  ===========  ==============  =======  =======  ======
r45   36,559   2,379  3,779  404        58.0 + 48.9  5.4 + 1.6    6.40 (3.43,     +0.136   -0.566   0.29 to
                                                                  11.06)                            0.96
T0    36,655   2,359  3,729  404        58.4 + 48.2  5.9 + 1.6    6.20 (3.62,     +0.332   -2.210   -0.18 to
                                                                  10.05)                            1.07
E1a   36,561   2,661  3,333  0          58.3 + 35.5  6.1 + 1.4    6.48 (3.76,     +0.233   -2.657   0.10 to
                                                                  10.31)                            1.22
E1b   36,528   2,658  3,303  0          58.4 + 35.2  6.1 + 1.4    6.48 (3.76,     +0.233   -2.657   0.10 to
                                                                  10.31)                            1.22
E2b   36,480   2,184  3,729  404        59.2 + 48.2  5.9 + 1.6    6.24 (3.65,     +0.309   -2.245   -0.17 to
                                                                  10.11)                            1.08
E3    37,079   2,667  3,837  411        59.3 + 48.9  6.7 + 1.8    7.05 (3.62,     -0.598   -2.207   -0.12 to
                                                                  11.32)                            1.91
E5    36,798   2,496  3,735  404        59.0 + 36.6  6.1 + 1.4    6.50 (3.72,     +0.209   -2.684   0.11 to
                                                                  10.35)                            1.23
E6    37,183   2,402  3,987  427        49.9 + 49.6  6.1 + 1.6    6.41 (3.62,     +0.207   -2.450   0.39 to
                                                                  8.15)                             0.86
E7    36,480   2,184  3,729  404        59.2 + 48.2  5.9 + 1.6    6.24 (3.65,     +0.309   -2.245   -0.17 to
                                                                  10.11)                            1.08
E8    36,952   2,159  3,999  427        50.4 + 49.7  6.1 + 1.6    6.46 (3.62,     +0.207   -2.563   0.43 to
                                                                  8.12)                             1.18
E9    36,296   1,967  3,762  404        59.9 + 48.4  5.9 + 1.6    6.39 (3.64,     +0.309   -1.942   0.44 to
                                                                  10.51)                            1.94
E10   36,408   2,091  3,750  404        59.3 + 36.7  6.1 + 1.4    6.59 (3.74,     +0.209   -2.688   0.45 to
                                                                  10.59)                            1.32
E11   36,416   2,096  3,750  404        59.3 + 36.7  6.1 + 1.4    6.59 (3.74,     +0.209   +0.209   0.45 to
                                                                  10.59)                            1.32
E12   36,670   1,946  3,961  365        50.8 + 37.4  6.1 + 1.4    6.68 (3.72,     +0.110   +0.110   0.45 to
                                                                  9.02)                             2.01
E13   36,396   2,077  3,750  404        59.4 + 36.7  6.1 + 1.4    6.56 (3.72,     +0.209   +0.209   0.45 to
                                                                  10.67)                            1.32
E14   36,470   2,079  3,821  404        59.4 + 37.0  6.1 + 1.4    6.60 (3.74,     +0.209   +0.209   0.45 to
                                                                  10.59)                            1.32
====  =======  =====  =====  =========  ===========  ===========  ==============  =======  =======  ======

Hold at the fast corner alone is -0.18 ns in every row, on the head outputs, which the ECO stage mends.
The worst clock-pin slew is 0.139 ns in every run on the new placement.

What each idea was
------------------

- E1a: the tree builder with ``sg13g2_buf_8`` as its root buffer and ``-dont_use_dummy_load``, and the
  clock wire repair without ``sg13g2_buf_16``. The 1,438 ``buf_16`` tree buffers became ``buf_8`` (the
  tree's topology and its 2,238 buffers stayed), the 404 dummy loads went, and the pins behind the gates
  fell from 48.2 to 35.5 pF. But the skew that the dummy loads had balanced came back as 302 more hold
  cells, and mbist setup fell by 0.45 ns. Not kept as it is: the smaller buffers stay the aim, with the
  balance done another way.
- E1b: E1a with a sink cluster diameter of 100 um for 50 and ``sg13g2_buf_2`` allowed. Only 28 buffers
  fewer. The tree builder builds an H-tree for each of its 260 clock nets (the gate drivers' nets and the
  ungated ones), and the buffer count follows that topology: 0.29 buffers a sink in nets over eight sinks
  and 0.47 in the 62 nets of eight or fewer, 2,220 buffers for 7,688 sinks in all. Not kept.
- E2b: T0 with hold into head_clk cut from the two-corner repair and repaired in a session of the fast
  corner alone (r49 shows why). The two-corner repair put in 2,131 hold buffers, and the fast-corner
  session 50 more (75 endpoints), with every head_clk endpoint met there (+0.10 ns at the head gate's
  enable, +0.27 ns at the head registers). 175 fewer hold cells than T0 and every other figure within
  0.04 ns. Kept (e80783f).
- E3: T0 with the crossbar's gate copied for each of the six bank wrappers, at the centre of each
  wrapper's loads, on the same enable and clock. The trunk then had to reach six gates far from the root:
  insertion rose by 0.85 ns on the mean, the unit balance put in 173 delay buffers against 105, and func
  setup fell to -0.598 ns with 308 more hold cells. Not kept. A split by bank needs the trunk planned to
  reach the banks at the other units' depth, not added to a tree built for gates near the root.

- E5: E2b with the root buffer and the clock wire repair of E1a, the dummy loads kept. The pins behind the
  gates fell as in E1a and the hold cells rose by 312, most of them (179) on the banks' inputs, so the
  smaller buffers, not the dummy loads, had moved the SRAM taps and the skew.
- E6: E2b with a copy of each gate below a unit gate for every 300 um square that holds some of its
  registers, at their centre (212 copies of 208 gates). The wire behind the gates fell from 59.2 to
  49.9 pF and the latest arrival from 10.11 to 8.15 ns, and the crossbar's own hold cells from 140 to 9,
  but the copies and their drivers added 262 cells to the clock networks, and the banks' inputs took 193
  more hold cells, since a copy above a bank wrapper's registers took away the early nets that its SRAM
  tap was picked from. Not kept yet.
- E7: E2b with the tree builder's ``-balance_levels``. Its result is E2b's to the cell. Not kept.
- E8: E6 with the SRAM lead of E9. 243 hold cells fewer than E6 but the banks' inputs still took 285.
  Not kept.
- E9: E2b with the SRAM lead aimed at 1.1 ns for 0.7 ns. The inputs need 1.05 ns of hold at slow on top
  of the hold uncertainty and the derate, and bank 3's SRAM came after its registers at 0.7. 217 hold
  cells fewer than E2b, 51 on the banks' inputs for 274, and mbist setup 0.30 ns better. Kept
  (b7d0efb). The picked leads range from 0.44 to 1.94 ns, since a tap is one of the nets on a path.
- E10: E9 with the root buffer and clock wire repair of E5. Pins behind the gates 48.4 to 36.7 pF, 124
  hold cells more than E9, and mbist setup -2.69 ns.
- E11: E10 with the MBIST run flag free in the tree stage's repair, as the ECO passes have it. mbist
  setup +0.209 ns, the same as func, and every other figure as E10. Kept (b7d0efb), and routed as r51.

- E12: E11 with E6's copies, but none of a gate that clocks an SRAM wrapper's registers (178 copies).
  Wire behind the gates 59.3 to 50.8 pF, 150 hold cells fewer, latest arrival 10.59 to 9.02 ns; but 211
  more cells on the clock networks, 254 more placed cells and func setup 0.1 ns lower. Not kept yet: it
  trades placed cells for wire, and only a routed power check can weigh the two.
- E13: E11 with the scan runs (a flop whose output feeds only the next flop's data input) kept inside one
  clock net, so that a chain crosses between gates only where its groups meet. The chain links between
  gates fell from 786 to 222 and their hold cells from 379 to 57, but the hold cells on data inputs rose
  by 211: the runs that had crossed between gates are functional paths (the mask unit's staged to active
  drop registers, under two gates 0.7 ns apart at slow), and their hold cells had sat on the shared scan
  link. 19 fewer in all. Not kept; the skew between the gates under one unit gate is the cause.

- E14: E11 with a second balance below the unit gates: each lower gate whose registers' mean slow
  arrival lay more than 0.25 ns before its unit's mean got a ``sg13g2_buf_2`` in front of its driver, one
  a round. 71 buffers on 173 gates took 17 hold cells away. Not kept: the skew that costs hold cells lies
  inside the subtrees, between their leaves, not between their means.

- E16 to E19 look for r51's three slow clock pins (r51 record). A pass that gives every clock pin over
  250 um from its driver a buffer of its own, run before the last clock wire repair (E16), hung 277 pins
  on 145 buffers and added 56 hold cells, and did not reach r51's branch, which a later step makes. At
  350 um before or after that repair (E17, E18) it found none. After repair_design (E19) it hangs 8 pins
  on 6 buffers, with every other figure as E11's. Kept (0ab8cf8).

What T0 shows about the new base
--------------------------------

- The SRAM clock taps are picked from the nets on one wrapper register's clock path. On the new placement
  bank 3's path had no net early enough, and its SRAM came 0.18 ns after its wrapper registers (aim 0.7 ns
  ahead), so the tree stage put 185 hold cells on the banks' A_DIN and 63 on A_ADDR. The leads need a
  clock point that is early by construction, not a pick.
- mbist setup at slow is -2.21 ns at the tree stage (r45 -0.566, met after the ECO passes). The path is
  the MBIST run flag through its fanout tree into bank 3's collar, with 3.7 ns of slew on the flag,
  which the repair in func mode does not size, since the flag is constant there.

Of these only E11 was routed (r51). The power targets are judged only by the own power check on a routed
database.
