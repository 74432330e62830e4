r45 rebuilds: what makes two builds differ
==========================================

A rebuild of r45's commit from a clean checkout at eight threads gave the same verdict as r45 but other
figures: setup +0.089 ns against +0.045, IR drop 0.498% against 0.505% on VDD, 37,933 placed cells
against 37,887, 52.60 mW against 52.50, idle 12.0% and two-ink 41.8% against 11.8% and 41.7%, and
antenna nets after the ECO passes of 54, 10, 3, 1, 0 against 52, 12, 1, 0, 0. The tree stage's timing
lines matched r45's, and the figures first parted at the route stage's global route (setup -1.173 ns
there against r45's -1.392).

What we ran
-----------

- The route stage's global route, four times on r45's own tree database: twice at eight threads, once
  at four and once at fifteen. All four gave r45's figures exactly (4,949,596 um of wire, setup -1.392
  ns). The global route repeats, so the tree databases of the two builds must differ.
- A rebuild of c2b9bc9 in a fresh clone at eight threads (build folder empty, stopped during the route
  stage's detailed route). Its floor plan database's DEF equals r45's. Its placement's DEF differs in one
  line, the orientation of one link FIFO flop, and its global route gave setup -1.430 ns. The placement
  logs differ in one line only:

  ::

    rebuild  [INFO DPL-0020] Mirrored 11671 instances
    r45      [INFO DPL-0020] Mirrored 11670 instances

- The placement stage up to its legalisation, then ``optimize_mirroring`` alone on that database, at
  eight threads three times (11,671 each, the same DEF each time), at one thread three times and at four
  threads once (11,670 each, the same DEF each time, equal to r45's placement). So at eight threads the
  mirroring step's result follows the threads' timing: r45, built on a loaded machine, got the one-thread
  result, and the rebuild on an idle one got another. The one cell then moves every later stage.
- A build with the mirroring on one thread in both the placement and the tree stage. Its placement equals
  r45's. The tree stage mirrored 15,260 cells, as r45's did, but six link FIFO flops the other way round,
  since r45's tree came from an eight-thread run, and the global route then gave setup -0.869 ns. It was
  stopped during the ECO passes.

Decision
--------

With the mirroring on one thread a rebuild repeats the placement exactly, and the tree stage would repeat
too, but a build of that flow no longer reproduces r45, so release 1.2 could not keep r45's database as
its base. Release 1.2 keeps r45's database and r45's scripts, and the one-thread mirroring waits for the
next base. Until then a rebuild from a clean checkout can move the figures as the two full builds did.

=====================  ========  ===========  =====
Figure                 r45       rebuild      Delta
=====================  ========  ===========  =====
setup WNS at slow      +0.045    +0.089       0.044 ns
placed cells           37,887    37,933       46
IR drop, VDD           0.505%    0.498%       0.007 points
power with pads        52.50 mW  52.60 mW     0.2%
idle share             11.8%     12.0%        0.2 points
two-ink share          41.7%     41.8%        0.1 points
=====================  ========  ===========  =====

The rebuild column is a new user's ``make signoff`` of c2b9bc9 on a 15-core machine (130 minutes), of
which only the figures are known here. Its power check took 54 minutes, against 166 minutes for r45's
beside the release sign-off, where the two-ink bench run alone took 9,967 s of its 10,800 s limit, so
r45's time came from what ran beside it.

Not run: a second full build with the one-thread mirroring, which would show that the stages after the
tree repeat too.
