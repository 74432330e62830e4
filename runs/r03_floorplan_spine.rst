Floor plan for global routing: spine, ring memories on the link band, split tie nets
===================================================================================

Runs r03 to r06, ``make place`` then ``make groute-probe`` after each change. The probe now sets the
layer adjustments that the routing stage uses (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5),
so its overflow is judged against less capacity than r01's flat 0.3.

Causes
------

The congestion report of r01 put almost all overflow in global-route cells of no capacity, that is over the
SRAMs, which block Metal1 to Metal4: no vertical layer crosses an SRAM, and only Metal5 crosses it
horizontally. Three things forced routes there.

- One tie cell drove 7,964 reset pins across the die (``_18201_``), and a second one the scan ends and
  the clock gates' test enables.
- The only vertical ways past the SRAM block were the 20 um halos between and beside the columns and the
  east strip, which the third ring memory and the nozzle table narrowed to 70 um over 1,400 um of its height.
  The halftone logic sits in both the lower and the upper bank channel and talks to the link band, so its
  vertical routes all queued at the strip.
- The ring memories faced different sides (one the lower channel, one the link band, one the strip), so the
  dot ring that writes all three was spread across the small memories, and the placer put its cells above
  them while their pins faced down.

Fixes
-----

- A 100 um spine between the two columns, from the link band to the top, without rows. It counts as
  blocked area in the outline, which grew from 2610 x 3390 to 2650 x 3450 um to keep 53% of the free area.
- The two ring memories of the small rows face the link band and the seam and mask memories the lower bank
  channel; the third ring memory lies in the east of the link band facing them across a 57 um channel, and
  the nozzle table sits at the head of the strip under the notch. The strip is open from the link band to
  the nozzle table.
- Each SRAM's pin edge lies 0.48 um inside a boundary of the router's 7.2 um cells, so that the cell that
  holds the pins lies in the channel, not over the SRAM.
- Tracks on the site pitch (0.48 um) across and a ninth of the row height (0.42 um) along, as the cells'
  pins are drawn; the platform's Metal2 tracks at 0.42 um missed them.
- Tie nets are split after global placement: at most eight pins in one 40 um square to a tie cell,
  1,429 high and 121 low cells. ``repair_tie_fanout -max_fanout 8`` still gave every pin its own cell.
- Row stubs shorter than 20 um go, since the grid's channel repair stopped (PDN-0179) on one between a halo
  and the third ring memory.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Slow setup at global route (ns)
   * - r01
     - block floor plan, adjustment 0.3 everywhere
     - 15,900
     - not read
   * - r03
     - spine, split ties, stage adjustments, ring memory and nozzle table moved up the strip
     - 33,136
     - not read
   * - r04
     - ring memories of the small rows facing the link band, tracks on the cell grid
     - 17,418
     - -6.25
   * - r05
     - pin edges inside the router's cell boundaries
     - 24,268
     - -5.20
   * - r06
     - third ring memory in the link band, strip open
     - 4,360
     - -2.71

Placement repeats only roughly from run to run (r04 and r05 differ by the placement as much as by the
change), so each step is judged by where the overflow sits, not by its total alone. r05's placement with
0.3 on Metal2 and Metal3 gave 12,337 against 24,268, which shows how much the stage adjustments take away.

r06 after placement: 29,340 cells, 568,863 um2, 53.7% of 1,058,800 um2 free; slow setup +0.870 ns and
fast +2.834 ns with ideal clocks. The probe's report::

    Metal2          257136        106485           41.41%             1 /  2 / 667
    Metal3          446832        139419           31.20%             3 /  1 / 2398
    Metal4          631010        156358           24.78%             1 /  3 / 646
    Metal5          764761        114083           14.92%             4 /  1 / 649
    Total          2099739        516345           24.59%             9 /  7 / 4360

What is left
------------

The remaining 4,360 sit in three places: about 26 nets from the link band and the lower channel up to the
west banks of the upper channel, which overflow the 20 um west halo and detour through the pad ring; the
spine's mouth at the lower channel, where the seam and bank pins meet the vertical routes; and the west end
of the ring memories' channel in the link band. The slow setup of -2.71 ns at global route comes from
detoured nets (a 5.9 ns NOR4 on a long route in the packet decoder in r04), not from logic depth. The floor
plan check passes on r06. The die's growth for the scan flops comes next and gives the west side room.
