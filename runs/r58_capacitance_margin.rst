r58 and r59: loads held under their capacitance limit on a clean build
=======================================================================

A clean checkout of 6a723f0, built with ``make signoff`` on two other machines, failed sign-off's
electrical check at slow in func, scan_shift and mbist (and one more item), on two pins:

- ``place6774/X``, 303.8 fF against 300 fF;
- the mask memory's ``u_macro/A_DOUT[10]``, 65.08 fF against 64 fF.

Cause
-----

After the third ECO pass no stage repairs loads with a margin: the two finishing passes and the stages
after them hold each output pin to its Liberty max_capacitance itself, so a pin can reach the end of the
flow at its limit or a little over it, and which pins do follows the layout. The layouts that clean
builds make on different machines differ (see "Repeatability" below), so a pass on one build does not
show that another build's pins keep under their limits.

r58 is a clean build of 6a723f0 here, ``make build/phdp/final.odb NUM_CORES=8``, and sign-off's electrical
check alone on it (``signoff run --only electrical -j 4``). It passed, 37 of 37, with the two pins above
at 268.8 fF and 62.8 fF, equal to the flow's own slow extraction of the same database (both scale the
kit's capacitance by 1.12 at slow), and with ring memory 2's ``A_DOUT[4]`` at 64.0 fF, at its limit.

Fix, first form (750637f)
-------------------------

The slew stage, which already buffers the nets over the slew limit in a session of the slow corner alone,
also buffers each net whose driver's load is over 90% of that pin's own max_capacitance, read from the
corner's cell, pad and SRAM views: 270 fF for most cells, 57.6 fF for an SRAM's ``A_DOUT``.

r58b is that stage run on r58's fast hold database. It buffered 77 nets (24 for slew, 53 for
capacitance, 10 of them SRAM outputs), and on its final database our slow-corner reading found seven
cell outputs over their limits and the mask memory's ``A_DOUT[33]`` at 64.3 fF: ``wire13689/X`` 364 fF,
``wire13040/X`` 339 fF, ``wire13695/X`` 333 fF, three of bank 3's ``read_data_hold`` flops at 308 to
317 fF and ``_25285_/X`` 303 fF. A clean build of 750637f from synthesis, signed off, failed 17 of the 37
electrical items in all four modes, with capacitance over at every corner (``wire13051/X`` 783.1 fF,
from 285.6 fF before the stage's buffer) and slew over at slow and typical (``ANTENNA_399/A`` 5.193 ns
against 2.507 ns).

The stage built its load list from the net's input pins less the antenna diodes, and handed that list
to ``insert_buffer``. The diodes, which the antenna repair places at the gates that they guard, stayed on
the driver's net at the far end of the old route, so after the reroute the driver still drove a wire as
long as before, out to the diode, and the new buffer's input as well. The new wires' congestion then
detoured nets that the stage had not touched (``wire13689``, 216.7 fF before the stage).

Fix (7f66253)
-------------

``net_diodes`` in ``flow/setup.tcl`` returns a net's diodes. The slew stage hands them to
``insert_buffer`` with the loads, and the buffer's position still comes from the loads alone. The head
output delay cells of the ECO stage and of the head hold stage, which sit at the driver and take the pad
pin, take the net's diodes too. The other stages that insert buffers do not leave a diode behind a long
wire: the ECO stage's long-net buffers and the link port root delay take every input pin of the net,
diodes included; the hold delay cells of the ECO, mend and corner hold stages and the link port leaf
delays sit at the one pin that they take, so a diode left at that pin guards the delay cell's input
beside it; the tree stage's unit gate delays go in before the route, when no net has a diode.

r59 results
-----------

r59 is a clean build of 7f66253 from synthesis, ``make signoff NUM_CORES=8`` in a new clone with an empty
build folder; sign-off ran with ``--record``.

Its slew stage started at setup +0.312 ns and hold +0.098 ns in its own timing at slow, read 53 nets over
90% of their load limit, the mask memory's ``A_DOUT[10]`` among them at 65.1 fF (over its 64 fF), and
buffered 79 nets in all, 9 of them SRAM outputs; three antenna rounds then left no net over the ratio.
The slow hold stage read hold at -0.331 ns on its route and put 4 delay cells at ``A_DIN[61]`` of ring
memory 1, ``A_DIN[40]`` of the nozzle table, a head serializer flop and a scan data pin, to +0.045 ns.

Our reading of the final database at slow, with the flow's slow SPEF (the limits taken from the views
as the slew stage takes them): no cell output or SRAM pin over its limit, 14 over 90% of it, 53 over 85%.
None of the 14 was among the 53 nets that the slew stage read over 90%. The same reading of the slew
stage's own database gives the same 14, so the stage's route raised them, and no stage reads the loads
again.

=============================================================  =========  =========  =====
Pin                                                             Load       Limit      Share
=============================================================  =========  =========  =====
mask memory ``A_DOUT[7]``                                       61.2 fF    64 fF      95.6%
``wire13568/X``                                                 284.3 fF   300 fF     94.8%
mask memory ``A_DOUT[33]``                                      59.9 fF    64 fF      93.6%
ring memory 1 ``A_DOUT[3]``                                     59.9 fF    64 fF      93.6%
``_25285_/X``                                                   278.8 fF   300 fF     92.9%
``place8256/X``                                                 549.2 fF   600 fF     91.5%
=============================================================  =========  =========  =====

Sign-off's electrical check alone on the final database (``signoff run --only electrical -j 4``) passed,
37 of 37. The full sign-off:

    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  clocks       38 of 38 items passed
    PASS  lvs          27 of 27 items passed
    PASS  drc          3 of 3 items passed
    OPEN  routing      5 of 6 items passed (the 70 bond pads on TopMetal2, the tool item in signoff/pending)
    SIGNOFF OPEN phdp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels,
    faults, record

Worst slack: setup +0.318 ns at slow in func, mbist and bscan (+24.44 ns in scan_shift), hold +0.008 ns
at fast, +0.046 ns at slow and +0.032 ns at typical. Full-load power 50.9 mW at typical, cell area
827,524 um2 (``runs/signoff.csv``). The own checks passed, 9 of 9, and the floor plan check: scan shift
through the nine chains (749, 748, 749, 748, 750, 748, 748, 748 and 1,290 flops), gating 96.46%, the fire
strobe at 10.270 ns at slow (input side -2.071, output side 12.340 at ``head_fire[2]``; 5.87 cycles, 5.54
typical, 5.36 fast) and clock slew at every tree pin. The power check had not finished when this record
was written: its two-ink bench run was still going after 90 minutes, beside sign-off, against its
180-minute limit.

Repeatability
-------------

r59b is a second clean build of 7f66253, beside r59 on the same machine at the same eight threads, up to
the final database. Synthesis, floor plan, grid and placement gave the same netlist and the same DEF. The
tree stage's own database (``cts_tree.odb``) differed: its mirroring step, which runs on one thread,
turned four link FIFO flops the other way round (``u_link_fifo.storage[13][13]``, ``[14][31]``,
``[28][22]`` and ``[8][31]``; 15,587 cells mirrored in r59 and 15,585 in r59b). The same step run twice,
each time in a new one-thread session on r59's ``cts.odb``, mirrored the same 15,600 cells with equal
DEFs, so what differed is the step's input or its order of work within the tree stage's session; the
cause is not found. The tree stage's hold session, whose detailed placement follows, then gave equal
databases (``cts.odb``), and from there the two builds' stage logs and their slew stage DEFs are equal. The two final DEFs are equal.

The slew stage of r59 and of r59b read the mask memory's ``A_DOUT[10]`` at 65.1 fF before adding any
buffer, as the clean build of 750637f named above did, where r58's build of 6a723f0, on the machine that
this project used before, read 62.8 fF. Builds on this machine repeat; builds on different machines
need not.
