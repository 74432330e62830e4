==========================
Design review of the plan
==========================

The plan was reviewed before design work by readers who had only the requirements and the plan,
and again later from cases worked through it by hand. Each row below is a fault that held for the
plan, the fix now in the specification and the interface note, and the test or run that covers
it. Runs named ``test=...`` are runs of the chip-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - First pass after power-up reads an error bank that nothing has written, so a white pixel
       under a stored error of +100 prints a dot. Page 2 starts from page 1's last row.
     - high
     - First-pass bit in the pass start. Row -1 and the reserved seam word then read as zero, and
       the row A-1 write sets the bank up for the next pass.
     - ``test=two_pages`` from random memory contents; gate-level runs start the SRAMs random
   * - DR-02
     - A two-ink pass after a six-ink pass fires stale ring contents on inks 2 to 5.
     - high
     - The serializer sends code 0 for disabled inks and does not read their ring words.
     - ``test=two_ink``; the A_MEN assertion in each SRAM wrapper
   * - DR-03
     - A pass start and table writes that follow the last pixel of a pass change base, planes and
       flags under rows still in the lanes, and the setup frame can read a table being rewritten.
     - high
     - Pass context latched per job and carried with jobs and ring halves. Table writes wait until
       the old pass has left the mask unit and its setup frame is read.
     - ``test=pass_boundary`` with new tables at a full-load boundary and a one-tile page
   * - DR-04
     - MBIST loaded while printing switches A_BIST_EN under a live access and overwrites tables.
       trst_n drops A_BIST_EN mid-write. rst_n with MBIST loaded leaves the macros in BIST.
     - high
     - The request is synchronised into core_clk. The controller waits for idle, holds new
       packets and owns A_BIST_EN, which rst_n clears. Guard cycles round each A_BIST_EN change.
       STATUS flags the tables as lost.
     - ``test=mbist`` (idle, mid-pass, trst_n mid-run, rst_n with MBIST loaded); wrapper guard
       assertion
   * - DR-05
     - After a reset with the FIFO full the sender holds no credit and none ever returns, or it
       assumes full credit and loses words sent while the link side is still in reset.
     - high
     - No credit while in reset; once both sides are out, 32 credits, then one per header and one
       per word popped.
     - ``test=resets``: FIFO full, link_clk stopped, a word on the first credit
   * - DR-06
     - STATUS captured on tck while a core counter steps reads a torn value.
     - high
     - Snapshot handshake with a request toggle, a held snapshot and an answer toggle. A capture
       before the answer sets the stale bit.
     - ``test=jtag`` STATUS loop while printing; sign-off crossings check
   * - DR-07
     - The first outline leaves 74% utilisation and 60 um of width for the link, boundary cells,
       crossbar and serializer.
     - high
     - 20 um halos only on edges without pins, channels counted as placeable, outline from the
       first synthesis by the 53% rule, new macro packing.
     - floorplan check in CI; first placement's global-route overflow
   * - DR-08
     - Headers decoded on the core side take lane cycles, 339.7 Mpixel/s at one job a packet.
     - medium
     - Headers decoded on the link_clk side. Only payload words enter the FIFO.
     - ``test=full_load`` figure mpixel_per_s, held to 340 by the sign-off goal
   * - DR-09
     - N = 4 with nozzles 36 and 100 failed drops dots that nozzles 164 and 228 could print.
     - medium
     - Nearest good pass in the order d, d+1, d-1, d+2 and so on. A dot is dropped only when
       every nozzle over its row has failed.
     - ``test=failed_nozzles``; the model's union check over N passes
   * - DR-10
     - A 12-bit sum overflows for pixels above 127 at a tile's first column.
     - medium
     - 14-bit sum, pixel and rounding folded into the carry-save tree.
     - full-scale pixels in every case; lane timing at the slow corner
   * - DR-11
     - SRAM inputs miss hold by about 0.7 ns at the slow corner on over 2,000 pins.
     - medium
     - Macro clock pins fed 1.1 ns ahead of the wrapper registers.
     - hold in every mode and corner in sign-off; placed hold reports
   * - DR-12
     - A falling-edge head launch leaves about 0.7 ns for skew along 2.3 mm of pads.
     - medium
     - Head output and strobe registers on head_clk, launching on its rising edge.
     - head_data and head_fire budgets in sign-off at both corners
   * - DR-13
     - The stock power ring and straps cross the northeast square.
     - medium
     - Core notched round the square, own grid script draws the ring round the notch.
     - floorplan check in CI; grid check in sign-off
   * - DR-14
     - With N = 1 and one tile of one ink, the next pass reads a bank word before this pass's
       write to it.
     - medium
     - The row-0 read takes row -1 and the reserved seam word's copy from the lanes.
     - ``test=one_tile_n1`` over three passes, and its ``n1_seam_word`` case
   * - DR-15
     - A table write sent inside a pass is held until the pass ends, but the pass's own pixels are
       queued behind it in the FIFO, so the chip hangs.
     - high
     - Table writes are accepted only outside a pass. Inside one they are discarded and set the
       rejected bit.
     - ``test=link_errors`` (write inside a pass); ``test=pass_boundary``
   * - DR-16
     - Headers cost the sender a credit but never enter the FIFO, so each packet loses one credit
       and the link dies after 32 packets.
     - high
     - The link side returns one credit for each header it decodes. Every word costs a credit.
     - every run's sender spends one credit per word, headers included, and fails above 32
   * - DR-17
     - The head cannot find the start of a frame or tell a setup frame from a column.
     - high
     - Each frame starts with a start bit and a type bit on every lane. A column frame is 156
       head_clk cycles, 3.67 us, within the 4.52 us column period.
     - the bench's head monitor finds frames by the start bit alone
   * - DR-18
     - With N above 1, rows near the top and bottom of a page lose most of their dots, since some
       of their passes never happen, and nothing counts them.
     - medium
     - The controller sends (N - 1) A white rows before the first image row and after the last,
       so every image row gets all N passes.
     - the model's union check over a padded page
   * - DR-19
     - A throughput figure taken only over tiles with no held lane reads 340 whatever the holds.
     - medium
     - All pixels over all elapsed time across consecutive steady-state tiles, held cycles
       included. Any underrun fails the run.
     - ``test=full_load``
   * - DR-20
     - A tester that polls MBIST_STATUS with repeated DR scans gets the first snapshot for ever,
       since only Update-IR asks for a new one.
     - medium
     - Every Update-DR with STATUS or MBIST_STATUS selected asks for a new snapshot, and the
       stale bit stays set until it is answered.
     - ``test=mbist`` polls by repeated DR scans

Release 2.0 plan
----------------

The plan for release 2.0 (a new base with ECO 1 in the RTL and the clock network's power, area and hold
cells recovered) had the same review. Its findings and what covers them so far:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Clock buffers counted by name gave tree buffers, dummy loads, gate drivers and unit delays
       apart, and no figure said that 35,000 placed cells also needs about 450 fewer tree buffers.
     - medium
     - One script counts the cells on the clock networks by role, on release 1.2's tree and final
       databases first.
     - ``make clock-report``; baseline in run record r49, each idea's count in r50
   * - DR-22
     - Power figures were asked of a tree database, which has no routed netlist, SPEF or activity.
     - medium
     - Ideas are judged at the tree stage on a report of the tree database (clock cells by role,
       capacitance behind each gate and on the trunk, arrivals, hold cells, setup); only the own power
       check on a routed database decides power.
     - ``make clock-report`` rows in r50; the routed check is still to run
   * - DR-23
     - At 40.3 mW of full load the idle ceiling is 6.05 mW against 5.30 mW now, and cells added ahead
       of the gates use that room.
     - medium
     - Cells and capacitance ahead of the gates stay at or under release 1.2's unless a routed trial's
       own idle figure shows the room.
     - trunk capacitance in each r50 row; the routed trial's idle figure is still to run
   * - DR-24
     - Worst setup is +0.045 ns at slow, so a planned skew or a larger SRAM clock lead has no slack to
       pay with.
     - medium
     - A skew or lead only where sign-off's slack of the shortened paths covers the shift and 0.05 ns;
       otherwise the tree is split.
     - setup at slow in func and mbist in each r50 row; sign-off's slack by mode is still to run
   * - DR-25
     - A build, its power check, a release ``make signoff`` and ``--release`` add to 7 to 8 hours, and
       the full DRC deck or ``--release`` beside the power check pushed two-ink near its time limit.
     - medium
     - Several sessions; the deck on fixed cores apart from release runs; ``--release`` after the
       power check; the release run from a clean checkout of the development run's commit with its
       DEF compared; README figures in a following documents-only commit.
     - still to run: the release run's rows and DEF comparison
