r60: loads, slews and hold read again after the last route
==========================================================

Clean builds of 4c6cecf from synthesis, signed off on two other machines with ``signoff run --only
electrical,slack,clocks``, failed the electrical check, 25 of 37 items, in all four modes:
``wire13689/X`` (an ``sg13g2_buf_1``) at 365.1 fF against 300 fF at slow and 326.4 fF at typical, and
bank 3's error-row SRAM ``A_BIST_ADDR[1]`` at 0.5969 ns against 0.5952 ns at slow.

Cause
-----

The slew stage read loads and slews once, on the fast hold stage's route, buffered what was over, and
then routed. That route reroutes the neighbours of the new buffers' nets, so nets that the stage never
buffered come out longer: ``net13689``, 1,355 um from ``wire13689`` to a crossbar store flop's scan
input, went from 213.9 fF before the stage's route to 362.4 fF after it, under the stage's 270 fF
threshold when read. The slow hold stage then routed again, and no stage read loads or slews after it.

Mend (becde62)
--------------

``flow/electrical.tcl`` is a new stage after the slow hold stage, and the final stage's source. In rounds,
in a session of the slow corner alone, it reads the slow corner's scaled extraction of the layout as it
stands, puts a delay cell before each endpoint under 0.03 ns of hold slack with 1 ns of setup to spare,
buffers each net over the slew limits (cells at 2.25 ns, SRAM pins 10% under the SRAM views' tightest
limit) or over 90% of its driver's load limit, with the net's antenna diodes, and routes what it added,
with antenna rounds. The first round reads the slow hold stage's extraction; each later one reads an
extraction that a session of its own writes from the round's database, since extraction drops the
router's patches from the database that it runs on. The stage ends at the first reading that finds
nothing to mend, so that no route follows the last reading, and stops after 6 readings at most, printing
what the last still finds as misses.

The readings and mends that the slew, hold and electrical stages share moved into ``flow/loads.tcl``.
Run on the same inputs at eight threads, 4c6cecf's scripts and becde62's wrote equal DEFs: the slew
stage on r60's fast hold database, and the fast hold stage (``flow/corner_hold.tcl``) on r60's mend
database.

``make check-electrical`` is a new own check: every pin's load and slew against the Liberty and SDC
limits, at slow, typical and fast in each of the four modes, on the final database with the flow's
extraction (nominal at typical, scaled by 1.12 and 0.88 at slow and fast), with the SRAMs' run-time views.
``make test-check-electrical`` shows it passing a small placed design and failing it with 150 more
inverter inputs on its ``buf_1`` (load), with a 50 ps SDC slew limit (slew) and without its SPEF.

Build
-----

r60 is a clean clone of 4c6cecf with an empty build folder, ``make build/phdp/fast_hold.spef
NUM_CORES=8`` from synthesis (14:33 to 17:23). During its tree stage the clone was fast-forwarded to
becde62, so the fast hold stage ran becde62's ``flow/corner_hold.tcl`` and ``flow/loads.tcl``; and then to
cb8b5c4 (``make ci`` runs the check's test), in which ``make signoff NUM_CORES=8`` ran the slew stage and
everything after it (17:23 to 18:33 for the layout and views), then sign-off with ``--record`` and the
own checks. Between 4c6cecf and cb8b5c4 no file that synthesis through the mend stage reads changed
(``git diff --stat 4c6cecf cb8b5c4``: the Makefile's rules for the hold, slew and new stages, the hold,
slew, final and new stage scripts, the own checks), so the layout is the one that a clean checkout of
cb8b5c4 builds at eight threads on this machine. No second clean build of cb8b5c4 was made.

The fast hold stage started at hold -0.088 ns and put 1 delay cell (+0.052 ns). The slew stage started at
setup +0.188 ns and hold +0.097 ns, read 53 nets over 90% of their load limit (the mask memory's
``A_DOUT[10]`` at 62.8 fF) and buffered 77 nets, the same count as the failing builds above. The slow hold
stage read -0.039 ns and put 4 delay cells (+0.087 ns).

Before the electrical stage, ``make check-electrical`` in func on the slow hold stage's database and
extraction gave the failing builds' figures:

    max capacitance wire13689/X 0.3651 against 0.3000
    max slew u_core.u_halftone.bank[3].u_error_bank.u_sram.u_macro/A_BIST_ADDR[1] 0.5969 against 0.5952
    FAIL electrical slow func: 2 pins over their limit
    max capacitance wire13689/X 0.3264 against 0.3000
    FAIL electrical typ func: 1 pins over their limit

The electrical stage (18:08 to 18:27):

    ELECTRICAL round 1 reads build/phdp/slow_hold_slow.spef: setup wns 0.231 hold wns 0.087 ns
    ELECTRICAL round 1: 9 nets over a slew or load limit, 0 endpoints short of hold
    ELECTRICAL round 2 reads build/phdp/electrical_1_slow.spef: setup wns 0.229 hold wns 0.089 ns
    ELECTRICAL round 2: 0 nets over a slew or load limit, 0 endpoints short of hold
    ELECTRICAL 2 readings, setup wns 0.229 hold wns 0.089 ns

Round 1 read ``wire13689/X`` at 365.1 fF and 2.303 ns, ``A_BIST_ADDR[1]`` at 0.597 ns, four other cell
outputs at 274 to 285 fF, ring memory 2's ``A_DOUT[26]`` at 61.2 fF, ring memory 1's ``A_BIST_EN`` at
0.811 ns and two SRAM data pins at 0.537 and 0.539 ns, and buffered 9 nets; its route started at 196
violations and ended at 0, and two antenna rounds left no net over the ratio. Round 2 found nothing.

Sign-off
--------

``make signoff NUM_CORES=8`` ran ``signoff run signoff/phdp.toml -j 8 --record`` from 18:33. When this
record was written (20:10), every check but DRC had finished:

    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  clocks       38 of 38 items passed
    PASS  lvs          27 of 27 items passed
    OPEN  routing      5 of 6 items passed (the 70 bond pads on TopMetal2, the tool item in signoff/pending)

and lock, design, size, structure, equiv, crossings, antenna, bench, coverage, grid, placement,
parasitics, gatesim, corners, constrained, power, exceptions, sdc, macros, ir, rtl and mutants passed,
26 in all. DRC was still running, so there is no verdict and r60 is not signed off; the record
(``runs/signoff.csv``) was not written. Worst slack read from sign-off's timing tables: setup +0.229 ns
at slow in func, mbist and bscan (+28.42 ns in scan_shift), hold +0.049 ns at fast and typical and
+0.089 ns at slow.

The own checks other than power passed, 10 of 10, and the floor plan check: ``check-electrical`` at
every corner in every mode, scan shift through the nine chains (749, 748, 749, 748, 750, 748, 748, 748
and 1,290 flops), gating 96.46%, the fire strobe at 10.469 ns at slow (input side -1.832, output side
12.301 at ``head_fire[2]``; 5.89 cycles, 5.55 typical, 5.37 fast). The power check had finished its
idle and full-load bench runs (full load in 41 minutes) and not its two-ink run, 65 minutes in.
