=========================================================
R11: make signoff with the ECO stage, on a slower machine
=========================================================

R11 is ``make signoff`` from a clean checkout of commit 7c1bf84, with an
empty build folder, at the Makefile's 12 threads: the first full run with the
ECO stage inside ``make signoff`` and with signoff/pending holding only the
slack row. It started at 15:20 on a machine of 15 cores (AMD EPYC at 2.0 GHz,
47 GB) with OpenROAD 26Q2 and Yosys 0.69, on which every stage ran 2.1 to 3.9
times slower than in R10. The flow ran through to the GDS and the hand-off
views in one piece (15:20 to 19:37); the sign-off started at 19:37 and was
stopped by hand at 20:57, unfinished, when the working session's time ran
out, before the own checks; so R11 has no verdict.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - R11
     - R10
     - figures
   * - synthesis
     - 166 s
     - 43 s
     - 67,772 standard cells after scan replacement, 1,357,235 um2, as R10
   * - global placement, scan stitching
     - 355 + 21 s
     - 92 s
     - n/a
   * - placement
     - 911 s
     - 297 s
     - n/a
   * - tree
     - 709 s
     - 270 s
     - setup -0.249 ns at slow, hold -0.073 ns slow and -0.076 ns fast after
       3,292 hold buffers; registers 3.167 to 3.546 ns after balancing and
       3.522 to 3.880 ns at the stage's end (mean 3.690); all as R10
   * - global route with its repair
     - 4,565 s
     - 1,725 s
     - before the repair setup -1.070 ns, hold -0.384 and -0.394 ns; after it
       -0.784, +0.125, -0.009; after the incremental route and legalization
       setup -1.706 ns; overflow 0; all as R10
   * - detailed route with 3 antenna rounds
     - 5,488 s
     - 2,518 s
     - 0 router violations, 0 antenna nets; as R10
   * - ECO stage
     - 2,339 s
     - none (release 1.0 left it out); T10 27 minutes
     - on extracted parasitics before: setup -1.427 ns (TNS -81.9), hold
       +0.062 ns slow and -0.069 ns fast; after: setup -0.389 ns (TNS -2.6),
       hold +0.160 and +0.021 ns; 540 cells added, 236 resized, 1,929 nets
       rerouted (21 detoured ones on their old guides alone), 0 router
       violations, 1 antenna round with 42 diodes; the same figures, to the
       cell and the picosecond, as trial T21 at 7 threads on R10's routed
       database
   * - final database, GDS, hand-off views
     - 19:21 to 19:37
     - n/a
     - the flow's extraction of the final database: setup -0.389 ns at slow,
       hold +0.160 ns slow and +0.021 ns fast

The figures of every stage up to the detailed route equal R10's, to the cell
count and the picosecond, on another machine; the databases were not compared
byte for byte, since R10's build folder is not on this machine. The ECO
stage's figures equal those of trial T21, run at 7 threads on R10's routed
database.

Sign-off
========

The sign-off inside ``make signoff`` (``-j 8``, ``--record``) started at
19:37. By 20:57, when it was stopped by hand because the working session's
time ran out, 26 groups had passed (lock, design, size, structure, equiv, bench, placement, antenna, crossings, parasitics, electrical, corners, coverage, grid, lvs, power, routing, macros, ir, gatesim, exceptions, clocks, constrained, sdc, mutants and rtl) and slack was OPEN on its
pending row; drc (six deck runs in KLayout, one of them done), frozen,
rebuilt, levels, goals, faults and record had not reported, and no own check
had run. R11 therefore has no verdict, and runs/signoff.csv was not
rewritten.

Its timing groups were run a second time on the same database, beside it,
with ``signoff run signoff/dornie_tmx.toml --only
parasitics,slack,electrical,clocks -j 4`` and a folder of their own
(19:41 to 20:11). That run ends SIGNOFF PARTIAL: parasitics, electrical and
clocks pass, and slack is OPEN on its pending row.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R11
     - R10 (release 1.0, no ECO stage)
   * - setup at slow, ``func`` and ``mbist``
     - -0.389 ns, 27 of 28,896 endpoints, 2.605 ns in all;
       ``u_regfile.cfg_dead[1]`` to ``g_port[1].u_port.last_expired``
     - -1.427 ns, 344 endpoints
   * - hold, slow / typical / fast
     - +0.160 / +0.082 / +0.021 ns
     - -0.012 / -0.011 / -0.069 ns
   * - electrical
     - 28 of 28 items pass
     - 9 slew and 9 capacitance misses
   * - clocks
     - pass: port skew 0.452 ns, clock skew 0.812 ns, insertion 3.41 ns at
       slow, clock slew 122.6 ps
     - pass: 0.430, 0.814, 3.41 ns, 123 ps

The IR group of the unfinished sign-off passed; ``scripts/ir_report.py``
read its voltage files: VDD 9.91 mV (0.83%) at (1800.0, 861.8) um and VSS
9.59 mV (0.80%) at (1812.0, 865.6) um at peak, 12.38 mV at 1.25 times peak
(R10: 9.89 and 9.58 mV). The current-density check (``make em-check``)
needs the run's report.json, which a run writes at its end, and stopped with
"no build/signoff/dornie_tmx/report.json"; R11 has no EM figure.

The electrical row was taken out of signoff/pending ahead of R11 on trial
T21's reading; the electrical group's pass confirms it. The slack row now
gives R11's figures. The sign-off's setup figure equals the flow's own
reading of the ECO stage's extraction (-0.389 ns), as T10's did.
