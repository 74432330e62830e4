First placement of the real netlist: block floor plan
=====================================================

Run r01, commit bf8d69d, ``make place`` then ``make groute-probe``.

Outline
-------

The first synthesis gives 543,777 um2 of standard cells (26,382 cells, 1,944 of them buffers).
Buffer removal leaves 24,485 instances in the netlist and placement repair adds back to 27,516 cells of
553,998 um2, a growth of 2% over synthesis. The outline follows from the variable block at the head of
``flow/floorplan.tcl``:

- placed cell area 543,777 x 1.02 = 554,653 um2, at 53% a free area of 1,046,515 um2;
- SRAM area 3,771,173 um2, halo area 280,000 um2 (measured on the first placement), notch
  corner (core part of the northeast square plus 30 um clearance);
- pad ring 320 um deep, core margin 30 um for the ring, aspect 1.3;
- die width raised in 10 um steps until the free area is reached: die 2610 x 3390 um, core
  1910 x 2693 um, northeast square 522 um on a side.

The floor plan check measures 53.5% on 1,035,295 um2 of free rows::

    PASS utilization            53.5% of 1035295 um2 free (27516 cells, 553998 um2), target 53 +- 2
    PASS northeast_square       522 x 522 um at 2088 2868; only fill
    PASS topmetal2_spacing      298 shapes; too close at:
    CHECK FLOORPLAN: all passed

Why the block and not the columns
---------------------------------

The columns as first planned do not fit this outline. The east column (three banks and two small
memories, paired across two 80 um channels) is 2,463 um tall against 2,488 um from the core bottom to
the notch, so the 250 um link band under it leaves no room; the west column needs 2,503 um of the
2,693 um core height. Moving one ring memory into the spine leaves no stretch of the spine between
channel mouths tall enough for the nozzle table turned upright (596 um against at most 430). The
fitted variant (``FLOORPLAN_CANDIDATE=columns``: band 205 um, two ring memories in the spine, nozzle
table in the band) stops in the grid's channel repair (PDN-0179) in the 20 um gap between the spine
memories and the east column, so no global route comparison exists yet.

The block candidate puts the six banks in two columns of three in the north (bottom row facing the
small memories across a 78 um channel, the upper two rows facing each other), seam and mask memories
under the west banks, two ring memories under the east banks, the third ring memory and the nozzle
table turned in the strip east of the block, facing it across an 80 um channel. The link band below
is 205 um tall.

Timing after placement
----------------------

Slow corner, func mode, ideal clocks, placement parasitics; no setup violation, worst paths::

    1.588 u_core.u_backend.u_dot_ring.write_head[0] -> u_core.u_backend.u_head_serializer.read_ink[2]
    1.618 u_core.u_backend.u_dot_ring.write_head[0] -> u_core.u_backend.u_head_serializer.read_ink[1]

Repair inserted about 3,400 buffers during timing-driven placement and 530 more afterwards.

Global route
------------

``global_route`` on a scratch session of the placed database, 15 congestion iterations::

    Metal2          628889        196901           31.31%             2 /  3 / 2077
    Metal3          583110        181272           31.09%             4 /  1 / 5551
    Metal4          636117         95489           15.01%             1 /  3 / 4805
    Metal5          595387         92750           15.58%             4 /  1 / 3467
    Total          2443503        566412           23.18%            11 /  8 / 15900

The overflow sits east of x = 1400 um between y = 600 and 1200 um: the mouth of the channel between
the lower ring memory row and the east banks, and the corridor to the turned ring memory and nozzle
table. Average usage is low, so the fix is in the floor plan around those mouths (soft blockages in the
channels, a wider east corridor), not in the routing settings.
