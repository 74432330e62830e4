==================================
Vanadinite-PHDP specification
==================================

Vanadinite-PHDP is the print-head data path of a wide-format scanning inkjet printer. It takes
8-bit contone pixels from the main controller, halftones them to four levels with Floyd-Steinberg
error diffusion and streams 2-bit drop codes to a print head with 256 nozzle rows for each of up
to six inks. On every pass it halftones again the 256 rows under the head, starting from an error
row stored above the band, so it never stores a band of dots. Weave masks decide which pass prints
a dot, and the dots of a failed nozzle move to another pass over the same row.

The chip is one flat level, ``phdp``, in IHP SG13G2 at an 85 MHz core clock. ``phdp_chip`` holds
the pads, the TAP and the boundary register, and ``phdp_core`` everything else. The pins, packets,
registers and frames are in the Vanadinite-PHDP interface note.

Dimensions
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - lanes (``LANES``)
     - 4
   * - tile
     - 16 columns
   * - band
     - 256 rows, one per nozzle row
   * - inks
     - 1 to 6, enabled per pass
   * - page
     - up to 1,024 tiles (16,384 columns)
   * - error
     - 8-bit two's complement
   * - passes N
     - 1, 2, 4 or 8; paper advance A = 256 / N
   * - drop code
     - 2 bits, 0 is no drop

Halftone
========

Jobs and the wavefront
----------------------

A job is one ink of one tile, 256 rows by 16 columns, done row by row from row 0. The jobs of a
pass run in tile order and, within a tile, in ink order, so every ink of tile t is done before
tile t+1 starts.

All lanes work on one job as a wavefront. Lane l takes rows l, l + 4, l + 8 and so on, one pixel a
cycle, and starts each row 3 cycles after the lane above it. A lane's left neighbour comes from its
own previous cycle, which is the one-cycle recursion. The row above comes from the lane above,
at least 2 cycles old, and lane 0 takes it from lane 3 of the previous row group, at least 4
cycles old. A new job starts on lane 0 while lane 3 finishes the old one, so the lanes do not idle
inside a pass. At four lanes that is 340 Mpixel/s, 1,024 cycles a job and 384 cycles a column at
six inks.

Kernel
------

For ink i, band row n (0 to 255) and page column c, with k = c mod 16 the column in its tile, the
pixel p (0 to 255) and e the stored 8-bit errors:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Weight
   * - left, eL
     - e(n, c - 1)
     - 7
   * - up-left, eUL
     - e(n - 1, c - 1)
     - 1
   * - up, eU
     - e(n - 1, c)
     - 8 when k = 0, else 5
   * - up-right, eUR
     - e(n - 1, c + 1)
     - 3, except 0 when k = 15

The up-right pixel of a tile's last column belongs to the next tile, which is not computed yet. Its
3/16 share goes to the next tile's first column instead, which takes 8/16 of its up term. The rule
is the same in every row and every tile, the first tile of the page included.

- Outside the page, to the left of column 0, e is 0. The page is a whole number of tiles, so the
  right edge needs no rule of its own.
- Row n = -1 is the error row above the band (next section).
- ``S = 16 p + 7 eL + eUL + wU eU + wUR eUR`` lies between -2,432 and 6,493, so it needs 14 bits.
- ``v = floor((S + 8) / 16)``.
- The level is 0 for v below 43, 1 below 128, 2 below 213 and 3 otherwise. That is S at or above
  680, 2,040 and 3,400.
- ``e(n, c) = v - 85 * level``, clamped to -128 to 127.
- The drop code of the dot is the level.

Error row and seam
------------------

Bank i holds ink i's error row, 8 columns a word: column c is bits ``8 * (c % 8) + 7`` to
``8 * (c % 8)`` of word ``c / 8``, so tile t uses words 2t and 2t + 1.

- At row 0 a job reads its two words as row -1. At row A - 1 it writes that row's errors over them,
  which is row -1 of the next pass, whose base is A rows further on.
- The first-pass bit of the pass context makes row -1 read as 0, and the reserved seam word too.
- The seam memory holds, in word n for n from 0 to 255, the error of the tile's last column in row
  n for each ink (bits ``8 * i + 7`` to ``8 * i``). Word 256 is the reserved seam word. It holds
  the old row -1 value of the tile's last column, which the in-place write at row A - 1 destroys
  and the next tile needs as its up-left term at row 0.
- A row reads its seam word when it starts and writes it when it ends. Tile t + 1 of the same ink
  runs a whole tile of jobs later, so it always finds tile t's values.
- With N = 1, a job that follows the full-band job of the same ink and tile (in a page of one tile
  and one ink, for example) needs row -1 right after that job wrote it at row 255. It takes the row
  from the lanes, and copies its last column into the reserved seam word from there too.

Two passes that share a paper row compute the same dots for it, since both start from the same
stored row above and the kernel is the same everywhere.

Mask and failed nozzles
=======================

In pass P with base b, band row n is paper row ``r = b + n``. Over its N passes a row sits under
the nozzles ``(n % A) + j * A`` for j from 0 to N - 1, and in pass P it is at ``j = n / A``. The
pass at position j' is pass ``P + d`` with ``d = j - j'``, so the row's passes are d from
``j - N + 1`` to ``j`` around the current one (d = 0).

For each mask plane m below N whose bit is set at (r % 64, c % 64):

- ``d_m`` is the d in that range with ``(P + d) % N = m``.
- The dot goes to the first pass in the order ``d_m``, ``d_m + 1``, ``d_m - 1``, ``d_m + 2``,
  ``d_m - 2`` and so on, within the range, whose nozzle for this ink is good.
- If every nozzle over the row has failed, the dot is dropped. A dot of level 1 or more is then
  counted once, in the pass with ``d_m = 0``.

Pass P prints the dot's level when some set plane sends the dot to d = 0, and code 0 otherwise.
Planes m of N and above are ignored. One read of nozzle entry ``n % 32`` gives the failure flags of
all nozzles over the row for all inks, because A is a multiple of 32, and one mask word gives all
planes for eight columns.

Ring and serializer
===================

The ring holds two tiles of drop codes in three 512x64 memories, two inks to a memory. A word is
one column of 32 nozzle rows of one ink. Lane outputs are gathered over eight rows and written as
16 bits of a column word under the bit mask, so a job takes half the write port of its ink's
memory.

- A job may write a ring half only after the serializer has released it, and the serializer opens a
  tile only when all its jobs are written. These two pointers keep a write from overtaking a read.
- The pass context (P, N, base, enabled inks, W, first-pass bit) is latched into each job when it
  starts and travels with it to the mask unit, and with each ring half to the serializer.
- The serializer sends the setup frame when it opens a pass's first tile, then one column frame
  for each encoder edge. Disabled inks are not read and go out as 0.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func, mbist, bscan
     - scan_shift
   * - core_clk
     - pad
     - 85 MHz, 11.7647 ns
     - 20 MHz
   * - link_clk
     - pad
     - 100 MHz
     - 20 MHz
   * - tck
     - pad
     - 10 MHz
     - not used
   * - head_clk
     - core_clk divided by two
     - 42.5 MHz
     - 10 MHz, from the divider

core_clk, link_clk and tck are asynchronous to each other. The crossings are the link FIFO
(Gray pointers), the reset synchronisers, the credit and ready levels, the encoder input, and the
TAP's MBIST request and snapshot handshake.

``rst_n`` is asserted asynchronously in both domains and released through a synchroniser in each.
Every control register has an asynchronous reset, so the reset clears them at once and its
minimum length only has to cover the synchronisers' own stages, 8 cycles of each running clock.
Datapath registers and memories have no reset. Valid bits, the pass state and the ring pointers
keep them unused until written.

Link and FIFO
=============

The link side captures ``link_data`` and ``link_valid`` in registers beside the pads, decodes
headers on ``link_clk`` and writes only payload words into the FIFO, each tagged with its packet
type and a first-word flag (36 bits). Malformed packets are tagged for discard, so every error is
counted on the core side. The FIFO is 32 words of flops with Gray pointers.

We size the FIFO from the credit loop. A pop takes about 3 ``link_clk`` cycles to reach the link
side as a credit, the sender needs a few cycles to react, and the word takes 2 cycles in the pad
registers and the header decoder plus 3 ``core_clk`` cycles through the write pointer's
synchroniser. That is about 15 link cycles, or 13 words at the core's pop rate, so 32 words keep
the lanes fed with margin for a slow sender. The link's 100/85 headroom pays for headers and
configuration packets.

The packet decoder on the core side counts the words of each pass, cuts them into jobs and hands
the pixel words and each job's context to the pixel stage. Table writes are held in the FIFO
until the old pass has left the mask unit and its setup frame is read.

Test
====

Boundary scan and status
------------------------

The TAP, its instruction register and the 64-cell boundary register sit in ``phdp_chip`` on
``tck`` and stay off the scan chains. The BSDL is written from the RTL.

STATUS and MBIST_STATUS cross from ``core_clk`` to ``tck`` through a snapshot. The TAP toggles a
request at Update-IR and Update-DR, the core loads a snapshot register and then toggles an answer,
and the TAP takes the snapshot at Capture-DR only once the answer has come back. Otherwise it sets
the stale bit. The snapshot is held between answers, so the capture is a qualified crossing.

Memory BIST
-----------

Each SRAM wrapper holds a March C- collar on the macro's own BIST port, with its own address
counter over its own depth, so the 12 memories run together and the largest sets the time
(``10 * 2048`` cycles). The controller takes the synchronised MBIST level, waits until the core is
idle with new packets held in the FIFO, raises ``bist_run`` on every collar, collects the fail
bits and releases the link. A_BIST_EN comes from the collar, which ``rst_n`` clears, and the
wrapper keeps A_MEN and A_BIST_MEN low for a cycle on each side of every A_BIST_EN change.

Scan
----

Flops are swapped for mux-D scan flops and stitched by our own scripts after placement. Eight
``core_clk`` chains and one ``link_clk`` chain run from ``link_data[8:0]`` to ``head_data[8:0]``
when ``test_mode`` is 1. Each chain starts and ends on a kept buffer in the RTL, so the netlist
keeps its ends, and no chain ends on a synchroniser's first stage. The ``head_clk`` registers, the
TAP and the boundary register are not scanned. In test mode the reset synchronisers pass
``rst_n`` straight through, and ``scan_en`` opens every clock gate.

Clock gating and power
======================

Every unit has its own clock gate where the trunk reaches it: each lane, the bank ports, the seam,
the sequencer, the mask unit, the ring, the serializer, the FIFO read side, the BIST controller
and the register file. Each gate's enable comes from a register set one cycle ahead, because a
gate this close to the root has lost the tree's insertion delay from its enable path. Synthesis
adds a second level of gates (``sg13g2_slgcp_1``, with its test enable) on register banks with an
enable.

At idle only the trunk, the synchronisers, the TAP, the head clock divider and the link capture
registers toggle. In two-ink printing the lanes run a third of the time. Each SRAM is selected
only in cycles that read or write it, which an assertion in each wrapper checks.

Clock tree
----------

core_clk enters at the north pad and reaches the core's logic through a tree that the tree builder
builds from the pad over the unit gates and the ungated registers. Behind each gate a gate driver
(``sg13g2_buf_8``) sits beside it, and the builder builds the gated subtree from that driver, with
leaves of at most eight sinks within 50 um (the kit's fanout limit) and buffers every 250 um. Every
tree buffer is ``sg13g2_buf_8`` or ``sg13g2_buf_4``; ``sg13g2_buf_16``, which the builder had put at
the top levels of each subtree, held 24 pF of input pins behind the gates in release 1.2. Clock wires
longer than 300 um get a buffer, for the 150 ps clock-pin slew at the typical corner.

- Unit gates. The builder times each gate's subtree alone, so a unit whose registers' mean arrival is
  more than 0.3 ns before the mean over every core_clk register gets ``sg13g2_buf_2`` delays in front
  of its gate driver.
- SRAM clocks. Each SRAM's clock and BIST clock pins leave the tree while it is built and hang on a
  buffer beside the pins, fed from the net of the wrapper's clock path that comes closest to 1.1 ns
  ahead of the wrapper registers' mean arrival at the slow corner. The inputs need 1.05 ns of hold at
  the slow corner, and that clock lead is the only thing that gives it without delay cells on 64 data bits.
- Ports. link_clk's port registers get a tree of their own from the link_clk pad along the two link
  edges, balanced to the mean link_clk arrival within 0.2 ns. The head registers hang on the head clock
  buffer in groups of seven. Early scan chain ends get delays.
- Hold. With both corners loaded, head_clk carries the slow corner's latency up to its divider at the
  fast corner too, so hold into head_clk is repaired in a session of the fast corner alone.

On the 2.0 base's placement the tree stage holds 3,750 buffers and inverters on the clock networks
besides the 242 gates, with 59 pF of wire and 37 pF of pins behind the gates and 6 pF of wire on the
ungated trunk, and a mean core_clk arrival of 6.6 ns at the slow corner (run record r50, E11). Release
1.2 had 3,779 cells and 58 pF and 49 pF there.

We measure the three power figures from the bench's ``full_load``, ``two_ink`` and ``idle`` runs
on the routed netlist with extracted parasitics at the typical corner. The limits are idle at
most 15% and two-ink at most 45% of full-load core power, cells and SRAMs together, and at least
92% of flops behind a gate.

Timing budgets
==============

Every path is timed at the slow corner (1.08 V, 125 C) with 5% derates on cells and nets, 300 ps
of setup uncertainty and 50 ps of hold uncertainty. The core period is 11.765 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - bank read
     - 3.1 ns for wire and setup
     - 9.0 ns clock to output, 9.45 ns derated, 0.3 ns uncertainty, and the macro clock's 1.1 ns
       lead; the capture register sits at the macro's pins
   * - SRAM inputs, setup
     - 9.4 ns from the wrapper register's clock
     - the period less the macro clock's 1.1 ns lead, 0.3 ns uncertainty and up to 1.0 ns of
       setup (A_MEN, A_WEN; the data and address pins need none)
   * - 512x64 and 256x48 reads
     - 4.7 and 5.8 ns
     - 6.4 and 5.3 ns clock to output; the data is captured before any logic
   * - error recursion
     - one cycle
     - carry-save add of 7 eL into the precomputed sum, a 14-bit add, three threshold compares
       and the select and clamp; 3.6 ns in the first synthesis, about 8 ns allowed
   * - link inputs
     - 5.5 ns to the capture register
     - 10 ns period less 4.5 ns input delay; the registers sit beside the pads. Hold is met
       against a minimum input delay of 0.
   * - head outputs
     - about 13 ns
     - 23.53 ns head_clk period less 10 ns output delay, launched on head_clk's rising edge;
       a minimum output delay of 0 needs the data about 0.3 ns behind the forwarded clock
   * - unit gate enables
     - one cycle
     - from a register at the unit to the gate near the trunk
   * - fire strobe
     - 6 core cycles
     - sampling, the second synchroniser stage, a held cycle, the strobe stage and the head_clk
       edge take five; the sixth holds the enc_pulse pad and wire less the synchroniser's clock
       arrival, and the core_clk insertion to the divider, the head clock tree, the strobe register
       and the pad into 5 pF (10.47 ns at slow in r60, 5.89 cycles at the pins)

The SRAM inputs need about 1.05 ns of hold at the slow corner (A_DIN, A_BM) and 0.97 ns
(A_ADDR), against about 0.38 ns from a wrapper register. Each macro's clock pin is fed 1.1 ns ahead
of its wrapper registers, which leaves about 0.38 ns of hold on A_DIN and A_BM and 0.46 ns on
A_ADDR after the 50 ps uncertainty, and takes the same 1.1 ns from the inputs' setup budget.

Floorplan
=========

The outline follows from the 53% rule, taken on the core less the SRAMs, their halos, the routing
spine and corridor, and the northeast notch. The synthesis of the frozen RTL gives 542,935 um2 of
standard cells. Scan flops add about 106,000 um2 and placement repair about 4%, so the placed cells
need about 1.27 mm2 of free core. With the 350 um ring (pad 180, bond pad 70, seal ring 70, core
margin 30) and an aspect of 1.3, that estimate gives a die about 2,750 um wide. The rows between
the macros move in steps of the row and routing grids, so we placed the frozen netlist at three
outlines and kept the one nearest 53%.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Free core (um2)
     - Placed cells (um2)
     - Utilisation
   * - 2,740 x 3,560
     - 1,247,333
     - 675,307
     - 54.1%
   * - 2,745 x 3,570
     - 1,265,789
     - 674,111
     - 53.3%
   * - 2,750 x 3,580
     - 1,326,181
     - 672,859
     - 50.7%

The die is 2,745 um by 3,570 um (9.80 mm2) and the core 2,045 um by 2,870 um.

The SRAMs take 3.77 mm2, about two thirds of the core, and block Metal1 to Metal4, so no vertical
route crosses them. The packing is therefore set by the vertical routes as much as by the macros.

- Six banks stand in two columns of three in the north, the top row on the core's top edge. The
  upper two rows face each other across a 121 um channel, and the bottom row faces the seam and mask
  memories across a 157 um one, which also carries the crossbar and the mask unit into the spine.
- The seam and mask memories sit under the west and east banks, next to the lanes and the mask
  unit in the channel between them.
- Two ring memories face the link band from above, and the third lies in the east of the band,
  facing them across a 71 um channel, beside the serializer.
- The nozzle table stands turned in the east strip, under the notch.
- A 160 um spine between the columns and a 50 um corridor west of them carry the vertical routes
  from the link band to the bank channels. They hold no rows.

Width, west to east:

.. list-table::
   :header-rows: 1

   * - Part
     - um
   * - pad ring and margin
     - 350
   * - west corridor
     - 50
   * - west SRAM column
     - 784
   * - spine
     - 160
   * - east SRAM column
     - 784
   * - east strip (boundary cells, head registers, nozzle table)
     - 267
   * - margin and pad ring
     - 350

Height, south to north:

.. list-table::
   :header-rows: 1

   * - Part
     - um
   * - pad ring and margin
     - 350
   * - link band with the third ring memory and its channel
     - 276
   * - ring memories
     - 191
   * - seam and mask memories, with a 21 um gap below
     - 213
   * - lower bank channel
     - 157
   * - two bank rows, 22 um apart
     - 1,275
   * - upper bank channel
     - 121
   * - top bank row
     - 627
   * - margin and pad ring
     - 359

The northeast square is 549 um on a side and reaches 199 um into the core. The core is notched
round it with a 30 um clearance. No pad, row, cell, strap or ring of ours enters it, and the grid
script draws the core ring round the notch. The floor plan check in CI holds the utilisation, the
square, the pad sides and order, the macros' orientation and pin edges, the routing layers and
the scan chains.

Power grid
==========

TopMetal1 straps run vertically and TopMetal2 straps horizontally over the core, with a core ring
on both tied to the six VDD and six VSS pads. Metal1 rails reach TopMetal1 through stacked vias.
Over the SRAMs, Metal5 stripes join the macros' Metal4 supply pins and TopMetal1 drops onto them.
Signals use Metal1 to Metal5 only. Our TopMetal2 lines are at most 5 um wide, so the kit's TM2.bR
spacing rule for wider lines does not apply, and an own check measures it on the GDS. The static
drop limit of 2% at 1.25 times full-load power is 1.6% at the full_load workload's power.
