First synthesis and the lane count
==================================

Run r00 is the flow's first synthesis of the whole chip (``make synth``, commit bf8d69d), with
LANES at 4. The figures come from ``build/phdp/synth_stat.txt`` and the unit trial syntheses.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Note
   * - whole chip
     - 26,382
     - 1,944 of them buffers; 543,777 um2 of standard cells, 7,603 flops
   * - halftone front end
     - 8,567
     - four lanes 2,064, pixel buffers 2,411, crossbar 1,405, seven SRAM wrappers
   * - print back end
     - 7,512
     - ring 2,770, mask unit 1,644, serializer 1,362, five SRAM wrappers
   * - link, FIFO, decoder, registers
     - 3,588
     - the 32-word FIFO is 2,333 of them

We keep LANES at 4. Three lanes give 255 Mpixel/s, below the 340 Mpixel/s target, and four give
exactly 340. Placement brings the count to 27,516 cells (r01). The clock tree, scan, hold repair
and timing repair still to come add about 10 to 20% on designs of this kind, which puts the
routed design near the planned 32,000 cells, so the planned size stands.

Note that the pixel double buffers, not the lanes, are the largest part of the front end. A fifth
lane would add about 1,100 cells for no gain in throughput, since the link and the encoder rate
already set the pace at 340 Mpixel/s.
