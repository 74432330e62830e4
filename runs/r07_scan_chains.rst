Scan: mux-D flops at the floor plan, nine chains stitched by location
=====================================================================

Runs r07 to r11, ``make place`` and ``make groute-probe``.

Swap
----

``flow/scan.tcl`` swaps every flop whose clock leads back to the core_clk or link_clk pad, through clock
gates, buffers and inverters, for ``sg13g2_sdfrbpq_1`` by odb at the floor plan, before the grid and before
the outline is sized. The flops on tck (TAP and boundary register, 265), on head_clk (24) and the head clock
divider stay plain: 6,023 core_clk and 1,290 link_clk flops, 7,313 in all. Each swap adds 14.5 um2, so the
outline holds 106,000 um2 more cells: the die grew from 2650 x 3450 to 2730 x 3550 um.

Stitch
------

After global placement, flops are grouped into runs where a flop's output feeds only the next flop's data
input in its own domain (339 runs of two, the synchronisers among them, the reset synchronisers' three
stages and the mask unit's delay lines). Runs keep their order, so no chain ends on a synchroniser's first
stage. Runs are ordered along 100 um rows, alternately east and west, cut into eight core_clk chains of
equal length, and each chain starts at the end nearer its scan input buffer. The link_clk flops form chain 8.
Scan enable is the net on the unit clock gates' test enables (the chip's AND of the pin and test_mode); it
now also reaches the 222 clock gates that synthesis added with their test enables tied low. The lists go to
``build/phdp/scan_chains.txt`` for the scan shift check.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - core_clk
     - 753, 753, 753, 753, 752, 753, 753, 753
   * - 8
     - link_clk
     - 1,290

The first stitch missed 90 flops that timing-driven placement had already upsized to
``sg13g2_sdfrbpq_2``; the stitch now takes every size. The floor plan check traces each chain from its
scan input buffer through buffers and scan data pins to its scan output buffer, and fails on a fork, a
flop met twice, a chain that ends elsewhere or a mux-D flop in no chain; it fails on
``tests/cases/scan_forked.tcl``::

    MISS scan_chains  lengths 753 753 753 147 752 753 753 753 1290, 6707 of 7313 mux-D flops: chain 3 forks
                      or stops after 147 flops (2 scan loads); 606 mux-D flops in no chain

Floor plan with the larger outline
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Slow setup at global route (ns)
   * - r07
     - scan; 50 um routing corridor west of the SRAM columns; 30 router iterations
     - 14,312
     - -3.59
   * - r08
     - spine 160 um; adjustments 0.5 on Metal2 and 0.4 on Metal3
     - 7,268
     - -4.34
   * - r10
     - channels between the SRAM rows 120 um instead of 80
     - 0
     - +1.138
   * - r11
     - halo area in the outline as measured on r10 (die 2740 x 3560 um)
     - 195
     - -1.242

r07 moved the overflow onto the east banks: bank and crossbar nets, each with about 130 overflowing cells,
ran over the banks between the lower and upper channels. In r08 what was left sat in and over the two
channels of the east column, where the mask memory and three banks face in with about 350 pins each, and
the crossbar's nets ran along them to the strip; Metal2 and Metal3 carried 85% of it. Widening both channels
to 120 um, out of the link band, cleared it in r10.

The stage adjustments are now 0.5 on Metal2 and 0.4 on Metal3 (0.15 above), between the platform's 0.05 and
the 0.65 and 0.5 that save detailed-routing time; at 0.65 and 0.5 the placements of r04 to r07 overflowed by
about twice what 0.3 gave on the same placement (r05).

The new SRAM pin edges lie off the row grid, and a row that began 0.24 um above the seam memory put its rail
inside the SRAM grid's 2 um halo, where the grid's channel repair stopped (PDN-0179); rows within 2.5 um of an
SRAM now go. With those, the spine and the channels, the measured free rows differed from what the outline
assumed (56.5% in r08, 51.0% in r10), so the halo area in the outline is now the 308,000 um2 measured on r10.

r11 after placement: 29,542 cells, 678,480 um2, 54.4% of 1,247,333 um2 free; slow setup +0.397 ns, fast
+2.879 ns with ideal clocks; every floor plan check passes, the scan chains among them.
