=====================================
Vanadinite-PHDP interface
=====================================

Vanadinite-PHDP sits beside the printer's main controller. The controller sends contone pixels
and configuration packets over a 32-bit forwarded-clock link, and the chip sends 2-bit drop codes
to the print head on 20 serial lanes with a forwarded clock and four fire strobes. A carriage
encoder pulse times each column. An IEEE 1149.1 port gives boundary scan, memory BIST and status.

This note gives everything that can be seen at the pins. The halftone itself, the mask rule and
the error storage are defined in the specification (Vanadinite-PHDP specification, sections
Halftone and Mask and failed nozzles).

Pads
====

All signal pads are 3.3 V I/O cells with a 1.2 V core side. Inputs use the input cell, outputs the
16 mA output cell, and ``tdo`` the 4 mA three-state cell.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - core clock, 85 MHz (20 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``enc_pulse``
     - in
     - async
     - carriage encoder, one rising edge per column
   * - ``test_mode``
     - in
     - static
     - 1 selects scan; 0 in normal use
   * - ``scan_en``
     - in
     - core_clk
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - tck
     - IEEE 1149.1 test access port
   * - ``link_clk``
     - in
     - own
     - forwarded link clock, 100 MHz
   * - ``link_valid``
     - in
     - link_clk
     - a link word is present this cycle
   * - ``link_data[31:0]``
     - in
     - link_clk
     - link word
   * - ``link_credit``
     - out
     - link_clk
     - one credit returned in each cycle that it is high
   * - ``head_clk``
     - out
     - own
     - forwarded head clock, ``core_clk`` divided by two
   * - ``head_data[19:0]``
     - out
     - head_clk
     - 20 serial lanes of frame data
   * - ``head_fire[3:0]``
     - out
     - head_clk
     - fire-phase strobes

Six VDD, six VSS, four IOVDD and five IOVSS pads complete the 91. With ``test_mode`` high,
``link_data[8:0]`` are scan inputs and ``head_data[8:0]`` scan outputs (chains 0 to 7 on
``core_clk``, chain 8 on ``link_clk``).

Timing at the pins
------------------

- ``link_data`` and ``link_valid`` are sampled on the rising edge of ``link_clk``. They must be
  valid from 4.5 ns after that edge's predecessor until the edge itself, so the sender may change
  them right at the clock edge (no hold allowance is needed).
- ``head_data`` and ``head_fire`` change on the rising edge of ``head_clk``. The head samples them
  on the next rising edge. They are valid at most 10 ns after the launching edge and do not change
  before it.
- ``enc_pulse`` and ``rst_n`` are asynchronous. ``enc_pulse`` must stay high and low for at least
  three ``core_clk`` periods each.

Link
====

The sender puts one 32-bit word on ``link_data`` in each ``link_clk`` cycle in which it raises
``link_valid``. Every word costs one credit, a packet header included. The sender starts with no
credit and may send only while it holds one. ``link_clk`` may stop at either level at any time.
The link side waits and loses nothing.

Credits
-------

- While ``rst_n`` is low, and until both the link and core sides have left reset,
  ``link_credit`` stays low.
- ``link_credit`` first rises within 10 ``link_clk`` cycles after the later side leaves reset,
  and stays high for 32 cycles, which returns the whole FIFO depth of 32 words.
- After that it returns one credit for each packet header that the link side has decoded and one
  for each payload word that the core has taken from the FIFO. Two returns that fall due together
  go out in consecutive cycles.
- A word sent in the first cycle after the first credit is accepted.
- A word sent without a credit can be lost, and the chip does not flag it.

Packets
-------

A packet is a header word followed by its payload. The header holds the type in bits 31:28 and the
payload length in words in bits 19:0. Bits that no field names are ignored. A packet of length 0
is a no-op of any type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Payload
   * - 1
     - register write
     - 1 or more
     - one write per word, address in 31:24, data in 23:0
   * - 2
     - nozzle table write
     - odd, 3 or more
     - start entry in 7:0, then two words per 48-bit entry (bits 31:0, then 47:32 in 15:0)
   * - 3
     - mask write
     - odd, 3 or more
     - start word in 8:0, then two words per 64-bit word (bits 31:0, then 63:32)
   * - 4
     - pass start
     - 2
     - pass context, below
   * - 5
     - pixels
     - multiple of 1024
     - four pixels per word, lowest column in 7:0

A packet of another type, or of a length that its type does not allow, is taken from the link and
discarded, and sets the packet error bit. Table entries past the end of a table are discarded and
set the packet error bit too.

Pass start payload:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - pass number P
   * - 0
     - 31:16
     - band base b, the paper row under nozzle 0
   * - 1
     - 10:0
     - page width W in tiles, 1 to 1024
   * - 1
     - 21:16
     - ink enable, bit i for ink i
   * - 1
     - 25:24
     - log2 N, so N is 1, 2, 4 or 8 passes and the paper advance A is 256 / N rows
   * - 1
     - 31
     - first pass of a page

A pass start with W of 0 or above 1024, or with no ink enabled, is discarded with the packet error
bit. A packet of a length that its type does not allow sets only the packet error bit, also during
a pass. Any other pass start or table write during a pass sets only the rejected bit, whatever its
fields or entries.

Pixel order
-----------

A pass is cut into jobs. A job is one ink of one tile, 256 rows by 16 columns. The jobs come in
tile order and, within a tile, in ink order over the enabled inks. Within a job, word w carries
row ``w / 4`` (the nozzle row) and columns ``4 * (w % 4)`` to ``4 * (w % 4) + 3`` of the tile,
lowest column in bits 7:0. A pass has ``1024 * W * inks`` pixel words, and a pixel packet carries
whole jobs. The pass is in progress from its pass start until its last pixel word.

The controller must send ``(N - 1) * A`` white rows before the first image row of a page and after
the last, so that every image row passes under all N of its nozzles. It sets the first-pass bit on
the first pass of each page and sends the passes of a page with ``b`` growing by A.

What happens where requests meet
--------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - pixel words while no pass is in progress
     - discarded, packet error bit set
   * - pass start while a pass is in progress
     - discarded, rejected bit set; the running pass goes on
   * - nozzle table or mask write while a pass is in progress
     - discarded, rejected bit set
   * - nozzle table or mask write outside a pass
     - held, with every word behind it, until the jobs of the last pass have left the mask unit
       and the serializer has read that pass's setup frame; then written
   * - register write
     - takes effect when decoded, in link order with other packets, and is decoded within 400 ns
       after its word's credit. A new FIRE_WIDTH or FIRE_SPACING applies from the next fire on,
       and a column already fired keeps its strobe timing.
   * - pass start right after the last pixel word of the previous pass
     - accepted; the new pass context travels with its own jobs, so it never changes the old one
   * - MBIST requested while printing
     - waits, see Memory BIST. A table write held then may be written before the run, and is then
       lost to it, or after it. Its lost bit tells which.
   * - STATUS read while printing
     - gives one consistent snapshot, see Status

Registers
=========

Register writes arrive in register write packets. Unmapped addresses are ignored and set the
packet error bit.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - FIRE_WIDTH
     - 7:0
     - 4
     - strobe width in ``head_clk`` cycles; 0 acts as 1
   * - 0x01
     - FIRE_SPACING
     - 7:0
     - 8
     - ``head_clk`` cycles from the rise of strobe k to the rise of strobe k+1
   * - 0x02
     - STATUS_CLEAR
     - none
     - none
     - a write clears the sticky status bits and the counts

Tables
======

Nozzle table, 256 entries of 48 bits:

- Entry w for w from 0 to 31 holds failure flags. Bit ``8 * i + j`` is 1 when nozzle ``w + 32 * j``
  of ink i has failed.
- Entries 32 to 255 hold each nozzle's delay and drop trim. The chip does not read them except to
  send them to the head in the setup frame, so their layout is the head's.

Mask, 512 words of 64 bits: word ``8 * (r % 64) + (c % 64) / 8`` holds paper row r and columns
``c`` to ``c + 7`` of a 64 by 64 mask tile. Bit ``8 * m + (c % 8)`` belongs to plane m.

After reset the tables hold whatever the memories power up with, and after memory BIST they hold
the test's last pattern. The controller loads both before the first pass.

Head frames
===========

The serializer sends frames on all 20 lanes together, on rising edges of ``head_clk``. A lane is 0
between frames. Each frame begins with a start bit of 1 and a type bit (0 for a column frame,
1 for a setup frame) and continues with its payload cycles. In payload cycle k, lane l carries bit
``s = 20 * k + l`` of the frame's bit stream, or 0 where s is past the stream's end.

.. list-table::
   :header-rows: 1

   * - Frame
     - Stream
     - Payload cycles
     - Whole frame
   * - column
     - 3,072 bits: code q = ``256 * ink + nozzle``, its bit 1 at ``s = 2 * q`` and bit 0 at
       ``s = 2 * q + 1``
     - 154
     - 156 ``head_clk`` cycles, 3.67 us
   * - setup
     - 10,752 bits: nozzle table entries 32 to 255 in order, each from bit 47 down to bit 0
     - 538
     - 540 ``head_clk`` cycles, 12.7 us

A disabled ink's codes are 0, and so are the codes of a failed nozzle and of every dot that the
mask gives to another pass.

Pass and column sequence
------------------------

- The serializer opens a pass when the first tile of that pass has been halftoned, and starts its
  setup frame. Column 0's start bit follows the setup frame's last payload cycle directly, and each
  later column's comes one ``head_clk`` cycle after ``head_fire[0]`` rises, once its tile is in the
  ring.
- Each rising edge of ``enc_pulse`` while a pass is open fires the column whose frame is complete:
  ``head_fire[0]`` rises within 6 ``core_clk`` cycles of the ``enc_pulse`` edge at its pad, and
  ``head_fire[k]`` rises ``k * FIRE_SPACING`` ``head_clk`` cycles after it. Each strobe stays high
  for FIRE_WIDTH cycles. The controller keeps ``3 * FIRE_SPACING + FIRE_WIDTH`` below the encoder
  period in ``head_clk`` cycles. A fire ends the strobes of the column before it.
- An edge that finds no complete frame in an open pass, during a setup frame for example, fires
  nothing, sets the underrun bit and adds one to the underrun count. The column stays due and is
  fired by the next edge.
- The pass closes when its last column, column ``16 * W - 1``, has fired. Edges while no pass is
  open are ignored. At the pins a pass is open from its setup frame's start bit until its last
  ``head_fire[0]`` rise. An edge up to 14 ``core_clk`` cycles before that start bit, or up to 8
  after that rise, may count as an underrun or not.

Columns go out in page order from column 0. At the full six-ink rate the lanes finish a column
every 384 ``core_clk`` cycles (221 kHz), so the encoder may run at up to that rate with no underrun
once the first column of a pass is ready.

Test access port
================

The TAP follows IEEE 1149.1. ``trst_n`` resets it asynchronously, and so do five ``tck`` cycles
with ``tms`` high. Data shift least significant bit first. ``tdo`` is driven only in Shift-IR and
Shift-DR, on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - 0000
     - boundary, 64 bits
   * - SAMPLE/PRELOAD
     - 0001
     - boundary, 64 bits
   * - IDCODE
     - 0010
     - device identification, 32 bits, selected after reset
   * - MBIST
     - 1000
     - bypass, 1 bit
   * - MBIST_STATUS
     - 1001
     - memory BIST status, 16 bits
   * - STATUS
     - 1010
     - chip status, 64 bits
   * - BYPASS
     - 1111
     - bypass, 1 bit; every unlisted code selects it too

The instruction register is 4 bits and captures 0101. IDCODE is 0x15048001 (version 1, part
number 0x5048, manufacturer field 0).

Boundary register
-----------------

Every signal pad but the five TAP pins and ``test_mode`` has a cell. Inputs have observe-only
cells that capture the pad. Outputs have a capture and an update stage, and in EXTEST the update
stage drives the pad. Cell 0 is next to ``tdo``. The cells run clockwise from the north-west corner.

.. list-table::
   :header-rows: 1

   * - Cells
     - Pads
   * - 0 to 3
     - ``core_clk``, ``rst_n``, ``enc_pulse``, ``scan_en`` (input)
   * - 4 to 7
     - ``head_fire[0]`` to ``head_fire[3]`` (output)
   * - 8 to 17
     - ``head_data[10]`` to ``head_data[19]`` (output)
   * - 18
     - ``head_clk`` (output)
   * - 19 to 28
     - ``head_data[0]`` to ``head_data[9]`` (output)
   * - 29 to 44
     - ``link_data[16]`` to ``link_data[31]`` (input)
   * - 45, 46
     - ``link_clk``, ``link_valid`` (input)
   * - 47 to 62
     - ``link_data[15]`` down to ``link_data[0]`` (input)
   * - 63
     - ``link_credit`` (output)

Status
------

STATUS and MBIST_STATUS are snapshots taken in the core. Selecting either instruction at
Update-IR, and every Update-DR while one of them is selected, asks the core for a new snapshot.
The core answers within 8 ``tck`` cycles at 10 MHz. Capture-DR takes the newest snapshot.
Its stale bit (bit 0) is 1 when the last request has not been answered yet, and the other bits
then come from the previous snapshot. A tester polls by repeating DR scans.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - Meaning
   * - 0
     - stale
   * - 1
     - underrun, sticky
   * - 2
     - packet error, sticky
   * - 3
     - rejected (table write or pass start during a pass), sticky
   * - 4
     - nozzle table lost: set by memory BIST, cleared by a nozzle table write
   * - 5
     - mask lost: set by memory BIST, cleared by a mask write
   * - 6
     - a pass is in progress on the link
   * - 7
     - the serializer has a pass open
   * - 15:8
     - low byte of the open (or last) pass number at the serializer
   * - 31:16
     - underrun count, saturating
   * - 63:32
     - dropped dot count, saturating

Sticky bits and counts clear on reset and on a write to STATUS_CLEAR. A dropped dot is a dot of
level 1 or more whose row has a failed nozzle in every one of its N passes, counted once for each
set plane, in that plane's pass with d_m = 0.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Meaning
   * - 0
     - stale
   * - 1
     - done
   * - 2
     - running
   * - 8:3
     - fail, error banks 0 to 5
   * - 9
     - fail, seam memory
   * - 10
     - fail, mask memory
   * - 13:11
     - fail, ring memories 0 to 2
   * - 14
     - fail, nozzle table
   * - 15
     - 0

Memory BIST
-----------

Loading MBIST at Update-IR requests one run of March C- on all 12 memories at once, at the
``core_clk`` rate. The core takes the request on the rising edge of the synchronised ``MBIST is
the current instruction`` level.

- While the request waits, the core takes packets until the pass in progress has had its last
  pixel word, and then no new packet from the FIFO. It starts the run within 10 ``core_clk`` cycles
  after that pass's last ``head_fire[0]`` rise. Payload words sent meanwhile wait in the FIFO, and
  their credits come back after the run. Header credits come back as the headers are decoded.
- A run takes ``10 * 2048`` cycles of the largest memory plus a few, about 241 us, and always runs
  to its end. Loading another instruction, or ``trst_n``, does not stop it. ``rst_n`` aborts it.
- A request must be renewed by loading another instruction and then MBIST again. A request made
  during a run starts another run after it. A request that is still pending when ``rst_n`` rises,
  or that arrives within 4 ``core_clk`` cycles after it, is dropped.
- At the end the nozzle table lost and mask lost bits are set, and MBIST_STATUS shows done and a
  fail bit for each memory. Done and the fail bits keep the last run's result until the next run
  starts, and clear then. Running is 1 from the start of a run to its end, so it stays 0 while a
  request waits. The run leaves the error rows and the seam memory at 0, so a pass after it reads
  row -1 as 0 whatever its first-pass bit.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 8 ``core_clk`` periods (94.1 ns) and, if ``link_clk`` runs, 8 of its periods (80 ns)
     - core and link domains, FIFO, status, BIST controller; not the TAP
   * - ``trst_n``
     - 100 ns
     - the TAP and its instruction register; not the core

- ``rst_n`` clears every control register of both domains at once, whatever the clocks do. The
  core domain leaves reset on the third ``core_clk`` rising edge after ``rst_n`` rises, and the
  link domain on the third ``link_clk`` rising edge, so a link domain whose clock is stopped stays
  in reset until the clock runs.
- Neither port accepts anything while the logic behind it is in reset. Link words need credits,
  which come only after both sides are out of reset. Encoder edges before the core leaves reset,
  and before a pass is open, are ignored.
- ``head_clk`` stops low and every head output is 0 while the core domain is in reset.
  ``head_clk`` first rises on the fourth ``core_clk`` rising edge after ``rst_n`` rises.
- A TAP reset selects IDCODE and leaves the core running. A BIST run in progress goes on, and a
  STATUS request in flight is answered and then taken as stale until the next request.
- ``rst_n`` alone leaves the TAP state and instruction as they are. The core loads a new snapshot
  on the fourth ``core_clk`` rising edge after it leaves reset and answers the request level it
  saw, whether or not a request was outstanding. A snapshot request that the reset cut off is
  answered this way, and the next capture shows the state after the reset. A request made while
  ``rst_n`` is low with the toggle high finds the answer low, so the TAP holds it back until that
  first snapshot has answered, and captures stay stale until the request has been answered in turn,
  about 8 ``tck`` cycles later.
- The TAP also sees the core's reset, through a two-stage synchroniser on ``tck`` that ``rst_n``
  clears at once and that the core releases when it starts that first snapshot. Every capture of
  STATUS or MBIST_STATUS from the fall of ``rst_n`` through the first ``tck`` rising edge after the
  snapshot is loaded has the stale bit set, and its other bits come from the last snapshot that the
  TAP took before the reset. From the fourth ``tck`` rising edge
  after the load the stale bit again shows only whether a request is outstanding, and a capture
  with none shows the snapshot taken after the reset. With ``test_mode`` high the synchroniser is
  never cleared, since the core's flop that drives it shifts with a scan chain there.

Release 1.1 erratum. Release 1.2 added the synchroniser above as ECO 1, and release 2.0 has it in
the RTL. In release 1.1 the core's answer resets low and the TAP does not see the core
reset. While ``rst_n`` is low, and until the core has loaded its first snapshot after it, a capture
shows the snapshot from before the reset without the stale bit whenever the last request left the
toggle low, and on the first two ``tck`` rising edges after ``rst_n`` falls whatever the toggle, while
the answer's synchroniser still holds the old answer. With the toggle high and ``tck`` at rest
through the reset, a stale capture can also carry the bits of the snapshot taken after the reset. A
tester on release 1.1 should not read STATUS or MBIST_STATUS while ``rst_n`` is low or within 1 us
after it rises.
