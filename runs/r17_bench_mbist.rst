==================================================================
R17: the stricter BIST bench, and make signoff on its commit
==================================================================

Commit e8d373b changes the testbench and the verification notes only: the end
of ``+test=mbist`` now runs BIST modes of 1, 2, 3 and 4 cycles with every port
offering, and each port must take its next record exactly in the first cycle
after the sweep (*Verification*, Runs and Mutants). The RTL, constraints and
flow are those of c57c32b, on which R16 signed the block off.

F2: the function groups
=======================

``signoff run --only lock,design,bench,coverage,mutants -j 2`` in the working
checkout at e8d373b: SIGNOFF PARTIAL with 5 passed (lock 2 of 2, design 14 of
14, bench 16 of 16, coverage 8 of 8 with 100% of lines and branches, mutants 2
of 2 at 93.3% and 90%, survivors 16, 23, 96 and 98 as in R16), 15 min.

The fault that the bench now shows, ``wait_count <= 2'd1`` deleted in the
``ENTER`` branch of ``tmx_mbist``, was run in a copy of the RTL with
``signoff run --only bench`` three times:

.. list-table::
   :header-rows: 1

   * - RTL copy
     - bench
     - result
   * - ``ENTER`` assignment deleted
     - before e8d373b
     - bench passed, 16 of 16
   * - ``ENTER`` assignment deleted
     - e8d373b
     - ``+test=mbist`` failed, 24 errors: after the 1-cycle mode no port had
       taken its next record in the first cycle after the sweep (cycle 13,613;
       last taken 13,351), and after the 3-cycle mode every port was ready in
       cycle 14,183, inside the sweep
   * - ``SETTLE`` assignment deleted
     - e8d373b
     - ``+test=mbist`` failed, 12 errors: after the 4-cycle mode every port was
       ready in cycle 14,470, inside the sweep

R17: make signoff
=================

The stages were made by ``make -j3 build/flow/10_final.gds handoff
ROUTE_WITH_OVERFLOW=1`` in a clean clone of ac46efb (the flow's files are the
same as e8d373b's) with a new, empty build folder, at 12 threads, from 09:17
to 11:51, with an empty ``HOME``. The clone was then brought to e8d373b and
``make -j3 signoff`` ran in the same folder from 11:53 to 13:20. Every stage
key matched, so no flow stage ran again; the three hand-off views and the
three mode constraints were written again (the views' second make, as in
R16's trial T32, here for all three corners), and during the own checks the
slow views and what reads them once more.

Stage times (s): synthesis 83, scan 4, floorplan 5, macros 1, pins 1, power
grid 16, global placement 183, stitch 8, placement 436, clock tree 382, global
route 1,335, detailed route 3,480, ECO round 1 1,516, ECO round 2 1,470, final
133. The global and detailed routes ran beside a CI run of e8d373b for their
first ten minutes.

Sign-off: **SIGNOFF PASS dornie_tmx: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record** (DRC 3 of 3 in 4,762 s). The lock group
compares the project with locked limits kept outside the checkout; none lay
beside R17's clone, so it had nothing to judge. It passed on the same commit
in F2. Every own check passed and make exited 0.

``runs/signoff.csv`` written by the run is byte for byte the committed one,
which is R16's, and the layout picture drawn from R17's final database is byte
for byte ``runs/layout_final.png``. Every figure therefore repeats R16's:
setup +0.005 ns slow, hold +0.034 ns fast, port skew 0.304 ns, clock slew
144.0 ps, clock skew 0.863 ns, power 176.95 mW, IR VDD 9.16 mV and VSS
8.81 mV, EM worst 70.3% (Metal4), 18 scan chains of 13,603 flops, BIST done in
5,131 cycles, 8 trunk nets.
