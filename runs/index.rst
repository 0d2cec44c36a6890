====
Runs
====

Each row is one run that decided something. Placement runs are timed at the
slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks, 5% OCV
derates and 0.21 ns setup uncertainty, in ``func`` (``mbist`` gave the same
figures in every run). R1 is timed by the sign-off with extracted parasitics
and propagated clocks in every mode and corner; its row gives the worst figures.
Overflow marked "one pass" is a global route without extra iterations, which
compares placements with each other only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - S1
     - 5421ffb
     - synthesis, ``STAGE_DEPTH`` 2
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 50,431 cells, 1.85 mm2 with macros
   * - P1
     - 5421ffb
     - detailed placement
     - -1.501
     - -1421.0
     - not run
     - not run
     - not run
     - cells 1.09 mm2, 52% at floorplan
   * - P2
     - e7b26fd
     - detailed placement, ``STAGE_DEPTH`` 1
     - -1.386
     - -66.4
     - not run
     - not run
     - not run
     - 45,941 cells, 1.05 mm2, die 2438.1 x 1625.4 um, 51.9%
   * - P3
     - 258eafe
     - global placement, stopped in repair
     - -3.238 before repair
     - -978.8 before repair
     - not run
     - not run
     - not run
     - 50,760 cells, 1.14 mm2
   * - P4
     - 7f95134
     - detailed placement
     - -2.385
     - -215.3
     - not run
     - 14,918 (global route estimate)
     - not run
     - 61,532 cells, 1.29 mm2, die 2574.2 x 1716.1 um, 52.2%
   * - P5
     - 76053d7 (first part)
     - detailed placement
     - -1.598
     - -10.1
     - not run
     - 20,539 (one pass)
     - not run
     - 64,777 cells
   * - P6
     - 76053d7
     - detailed placement
     - -0.997
     - -8.75
     - not run
     - not run
     - not run
     - not recorded
   * - P7
     - fc9b19e
     - detailed placement
     - -0.539
     - -1.906
     - not run
     - 42,225 (one pass)
     - not run
     - not recorded
   * - P8
     - 72ba9d9, calendar groups
     - detailed placement
     - -0.193
     - -0.412
     - not run
     - 43,699 (one pass)
     - not run
     - 68,062 cells, die 2619.5 x 1746.4 um, 51.8%
   * - P9
     - 72ba9d9, no calendar groups
     - detailed placement
     - -0.049
     - -0.317
     - not run
     - 20,432 (one pass)
     - not run
     - 68,062 cells, die 2619.5 x 1746.4 um, 51.8%
   * - P10
     - d46f529
     - detailed placement with scan chains
     - -0.439
     - -1.253
     - not run
     - not run
     - not run
     - 68,062 cells, die 2619.5 x 1746.4 um, 51.8%
   * - R1
     - 6fdd47a
     - GDS and the whole sign-off
     - -4.170 (sign-off, slow)
     - -426.5 (sign-off, slow)
     - -0.313 slow, -0.296 fast (sign-off)
     - 32,044
     - 30,651 router violations
     - 64% with fill and macros
   * - P11
     - 8ea5dbb and later, new floorplan
     - detailed placement with scan chains
     - -0.119
     - -0.369
     - not run
     - 86 (3 extra iterations, placed)
     - not run
     - 67,772 cells after scan replacement, die 2619.5 x 1746.4 um, 51.8%
   * - R2
     - 96a0dae flow on e829860 RTL, by hand from P11
     - GDS with fill; sign-off started
     - -4.640 (flow extraction, slow)
     - -129.6 (flow extraction, slow)
     - -3.050 slow, -2.005 fast (flow extraction)
     - 741
     - 314 router violations, 33 antenna nets
     - 110,394 cells without fill (tree, hold and repair buffers and diodes included)
   * - P12
     - 108335c with 150 um channels, probe
     - global route
     - -1.402 (tree, placement parasitics)
     - -17.9
     - +0.035 slow, -0.003 fast (tree)
     - 0 (no extra iteration)
     - not run
     - die 2721.6 x 1814.4 um, 48.0%, under the 52% target
   * - R3
     - 108335c, resumed at d08d49c
     - GDS, hand-off views and the whole sign-off (``make signoff``), SIGNOFF
       OPEN on its rerun with the renewed pending list
     - -1.045 (flow extraction, slow)
     - -23.6 (flow extraction, slow)
     - -0.580 slow, -0.564 fast (flow extraction)
     - 99
     - 0 router violations, 0 antenna nets; sign-off DRC clean
     - 65% of the core with macros
   * - P13
     - 7ac182b (trial stages on R3's placement)
     - tree and global route only, placement and global-route parasitics
     - -0.249 (after the tree), -0.735 (global route)
     - -2.76 (after the tree), -59.4 (global route)
     - -0.073 slow, -0.076 fast (after the tree)
     - 0
     - not routed
     - register clock 3.52 to 3.88 ns at slow, port registers within 0.20 ns of the mean
   * - R4
     - 09f84fd, resumed at 1188c7f, 9a49d64 and 7f589de from its routed database
     - ``make signoff``; sign-off on the routed block without the ECO stage
     - -1.554 (sign-off, slow)
     - -123.9 (sign-off, slow)
     - -0.103 slow, -0.188 fast (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - port skew 0.397 ns, clock skew 0.696 ns (sign-off)
   * - T1
     - 43a6363 (trial stages on R4's floorplan, then 9983fc1's global route on R4's tree)
     - tree (stopped), and the global route with its repair (stopped in the hold repair)
     - -1.073 (placed), -1.284 (tree, repair not converging), -1.070 and -0.784 (global route before and after repair)
     - -252.1 and -137.4 (global route before and after repair)
     - -0.384 slow, -0.394 fast (global route before repair)
     - 0
     - not routed
     - placement 1,336 s against R4's 347 s; the capacitance factors kept from the global route on
   * - R7
     - 9983fc1, resumed once from its tree database (R4's, byte for byte) after a process kill
     - ``make signoff``
     - -1.427 (sign-off, slow)
     - -81.6 (sign-off, slow)
     - -0.012 slow, -0.069 fast (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - port skew 0.430 ns, clock skew 0.814 ns (sign-off); 9 slew and 9 capacitance misses
   * - T3
     - 9983fc1's ECO stage (``flow/eco.tcl``) on R7's routed database, 8 threads
     - ECO to its extraction
     - -1.427 before, -0.439 on its estimates after the repair, -13.725 after its reroute (slow)
     - -336.3 after its reroute
     - +0.156 slow, +0.047 fast after its reroute
     - congested incremental route (GRT-0115)
     - 0 router violations, 0 antenna nets after 2 antenna rounds
     - 57 slew and capacitance misses after the reroute, against 9 before; the stage stays out of ``make signoff``
   * - R8
     - b9be6e2 (ECO stage on)
     - stopped at the start of the global route after T3
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - synthesis, placement and tree databases byte for byte R7's
   * - T4
     - 9983fc1 with a second repair round by sizing after the global route's legalization, on R7's tree database, 3 threads
     - global route with both repair rounds
     - -1.706 before the second round, -0.823 after it, -1.304 after its legalization and incremental route
     - -105.5
     - +0.125 slow, +0.046 fast
     - 6 congested cells at channel 2's mouth
     - not routed
     - the round gains 0.4 ns on R7 at the global route; not in the flow
   * - T5
     - T3 without the ECO's moves across the column's edge, on R7's routed database, 3 threads
     - ECO to its extraction
     - -0.439 on its estimates after the repair, -14.192 after its reroute (slow)
     - -333.7 after its reroute
     - +0.157 slow, +0.048 fast after its reroute
     - incremental route congested
     - 0 router violations, 0 antenna nets after 3 antenna rounds
     - nets that cross the mouth of channel 2 again are detoured round the calendars (0.53 pF)
   * - T6
     - T3 with the incremental route's layer adjustments at 0, on R9's routed database, 12 threads
     - ECO to its extraction
     - -0.439 on its estimates after the repair, -11.070 after its reroute (slow)
     - -343.1 after its reroute
     - +0.153 slow, +0.046 fast after its reroute
     - no congestion reported
     - 0 router violations, 0 antenna nets after 3 antenna rounds
     - the same detours round the calendars; the adjustments are not their cause
   * - R9
     - 65c660c, clean checkout, empty build folder, flow not resumed; sign-off run again by hand after an out-of-memory kill
     - ``make signoff`` and ``make release-check``
     - -1.427 (sign-off, slow)
     - -81.6 (sign-off, slow)
     - -0.012 slow, -0.069 fast (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - release 1.0; SIGNOFF OPEN; port skew 0.430 ns, clock skew 0.814 ns; 9 slew and 9 capacitance misses
   * - R10
     - 65c660c, clean checkout, empty build folder, not resumed, run once through
     - ``make signoff``, then ``make release-check``
     - -1.427 (sign-off, slow)
     - -81.6 (sign-off, slow)
     - -0.012 slow, -0.069 fast (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - release 1.0; SIGNOFF OPEN; byte for byte R9; 66 nets on detoured guides, 13 round the column's east edge
   * - T7
     - T3 with each changed net on the guides of the nets it came from, on R9's routed database (R10's), 3 threads
     - ECO to its extraction
     - -0.439 on its estimates after the repair, -3.265 after its reroute (slow)
     - -395.3 after its reroute
     - +0.160 slow, +0.047 fast after its reroute
     - 29 changed nets had detoured incremental guides, replaced
     - 100 shorts on 2 nets (a calendar crossed on Metal4), 0 antenna nets
     - worst path through the ECO's own fanout buffers (a buf_1 on 0.35 pF)
   * - T8
     - T7 with the incremental guides kept beside the old ones
     - stopped before its detailed route, for memory beside R10's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no figures
   * - T9
     - T8 without the fanout buffers of the ECO's ``repair_design``, 3 threads
     - ECO to its extraction
     - -0.439 on its estimates after the repair, -0.630 after its reroute (slow)
     - -10.5 after its reroute
     - +0.160 slow, +0.046 fast after its reroute
     - 8 changed nets had detoured incremental guides
     - 0 router violations, 0 antenna nets after 1 antenna round
     - the first ECO that leaves the routed block better than it found it
   * - T10
     - R10's build resumed at the ECO stage with T9's script, 12 threads
     - ``make signoff ECO_STAGE=1 SIGNOFF_FLAGS=``
     - -0.630 (sign-off, slow)
     - -10.5 (sign-off, slow)
     - +0.034, met at every corner (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - SIGNOFF FAIL on ``record`` only (setup differs from runs/signoff.csv); 1 slew and 7 capacitance misses; own checks pass
   * - T11
     - a second ECO round on T10's ECO database, 3 threads
     - ECO to its extraction
     - -0.614 after its reroute (slow)
     - -7.3 after its reroute
     - +0.160 slow, +0.049 fast after its reroute
     - no detoured guides
     - 0 router violations, 0 antenna nets
     - gains 0.016 ns; not in the flow
   * - T12 to T20
     - ECO trials on R10's routed database, 6 and 7 threads (runs/, T12 to T21)
     - ECO to its extraction
     - from -0.725 (T20) to -15.674 (T15) after the reroute (slow)
     - see the record
     - met in each finished trial
     - detours on changed nets, the cause in each failed trial
     - 0 router violations, 0 antenna nets
     - rebuffering inserts nothing (RSZ-0075); margins worsen; driver buffers gain where routes stay
   * - T21
     - the ECO script of this record, 7 threads
     - ECO to its extraction
     - -0.389 after its reroute (slow)
     - -2.6 after its reroute
     - +0.160 slow, +0.021 fast after its reroute
     - 21 of 27 detoured changed nets on their old guides
     - 0 router violations, 0 antenna nets after 1 antenna round
     - 0 slew and 0 capacitance misses in the flow's reading; not signed off
   * - R11
     - 7c1bf84
     - ``make signoff`` from a clean checkout, 12 threads: flow to GDS and hand-off views; sign-off stopped unfinished (runs/, R11)
     - -0.389 (sign-off's slack group, slow)
     - -2.6
     - met at every corner, +0.021 fast
     - 0
     - not finished (DRC running when stopped)
     - electrical and clocks pass; slack OPEN on its row
   * - T22 to T26
     - trunk trials of ``flow/clock_trunk.tcl`` on R11's placement, 3 threads (runs/, T22 to T26)
     - tree stage
     - from -0.378 (T26) to -0.807 (T23) at the tree stage's end (slow; R11 -0.249)
     - from -3.768 (T24) to -12.911 (T22)
     - 1,188 (T22) to 2,571 (T24) hold buffers (R11 3,292)
     - 0 at the global route (T24, T26)
     - n/a
     - T24: registers 3.115 to 3.453 ns at slow, mean 3.297 (R11 3.690); T26 (chains out): setup -0.378 after the tree, -0.909 at the global route (R11 -1.706)
   * - R12
     - c72677d
     - ``make signoff`` from a clean checkout, 12 threads; stopped by hand in global placement, since the whole run does not fit a working session on this machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no figures
   * - T28
     - the ECO stage with useful skew at clock gates, on R11's routed database, 7 threads (runs/, T27 to T29)
     - ECO, final stage, sign-off's timing groups
     - -0.365 (sign-off, slow; R11 -0.389)
     - -1.7
     - met at every corner, +0.018 fast
     - 0
     - 0 router violations, 0 antenna nets after 2 antenna rounds
     - 19 clock gates moved; electrical and clocks pass (port skew 0.467, clock skew 1.151)
   * - T29
     - T28 with weak drivers read on the extraction as well, 7 threads (runs/, T27 to T29)
     - ECO, final stage, sign-off's timing groups
     - -0.190 (sign-off, slow)
     - -1.2
     - met at every corner, +0.019 fast
     - 0
     - 0 router violations, 0 antenna nets after 2 antenna rounds
     - electrical and clocks pass (port skew 0.465, clock skew 1.150); 14 endpoints, calendar 2's ``A_DIN[36]`` and the ports' judge
   * - T27
     - T26's trunk (``CLOCK_TRUNK=1 REBUFFER_CHAIN_MIN=5``) on R11's placement through the ECO stage of T29 with the port limit, 3, 8, 10 and 8 threads (runs/, T27 to T29)
     - tree to final stage, sign-off's timing groups
     - -0.144 (sign-off, slow)
     - -0.7
     - met at every corner, +0.002 fast
     - 0
     - 0 router violations, 0 antenna nets after the ECO's 3 antenna rounds
     - electrical passes; clocks pass (insertion 3.10, clock skew 0.763, port skew 0.286, clock slew 143.5 ps); 10 endpoints, the ports' judge
   * - R13, first start
     - 4b465d9
     - ``make signoff`` from a clean checkout, 12 threads; stopped by hand in global placement, since the floorplan drew a die over the specification's limit (runs/, R13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,724 cells synthesized, die 2,664.90 x 1,776.60 um
   * - R13
     - 3ad42c8
     - ``make signoff`` from a clean checkout, 12 threads, the judge units and the trunk by default; flow to GDS and hand-off views in one piece; the session ended during its sign-off's DRC, so it has no verdict (runs/, R13)
     - -0.122 (sign-off's slack group, slow; global route -0.457)
     - -0.3
     - met at every corner, +0.047 fast
     - 0
     - 0 router violations, 0 antenna nets; sign-off DRC not finished
     - 77,583 cells after scan replacement, 1,436,976 um2, 53.6% at the floorplan; electrical, IR and LVS pass; clocks fail on clock-pin slew at typical, 172.5 ps on port 1's deskewed leaf; 6 setup endpoints, output 1's ``trig_fine`` and the columns' ``out_rec``, none in the judge
   * - T30
     - 801510d
     - ECO round 2 (``ECO_ROUND=2``) by hand on R13's ``9_2_eco.odb``, 6 threads (runs/, R14)
     - +0.005 (round 2's extraction, slow)
     - 0.0
     - met, +0.034 fast
     - n/a
     - 0 router violations, 0 antenna nets
     - 11 clock leaf buffers for 14 pins over 0.17 ns at slow, 8 cells sized up, 92 hold buffers
   * - R14
     - 801510d
     - ``make signoff`` from a clean checkout, 12 threads, build folder a copy of R13's flow folder, so make ran from the ECO stage on (round 1 byte for byte R13's); flow to GDS and hand-off views in one piece (runs/, R14)
     - +0.005 (sign-off, slow)
     - 0.0
     - met at every corner, +0.034 fast
     - 0
     - 0 router violations, 0 antenna nets; DRC passes
     - SIGNOFF FAIL, 28 groups passed; its one failing item is the slack row of signoff/pending, under which nothing fails any more; clock slew 144.0 ps at typical, clock skew 0.863 ns, insertion 3.613 ns; every own check passes
   * - R15
     - bd4d462
     - ``make signoff`` from a clean checkout, 12 threads, build folder a copy of R14's, so only the hand-off views and the sign-off ran (runs/, R14)
     - +0.005 (sign-off, slow)
     - 0.0
     - met at every corner, +0.034 fast
     - 0
     - DRC passes
     - SIGNOFF PASS, 29 groups passed, no pending row; every own check passes
   * - R16
     - c57c32b
     - ``make -j3 signoff`` from a clean checkout with an empty build folder, 12 threads, run once through, not resumed; every stage key holds its settings (runs/, R16)
     - +0.005 (sign-off, slow; placed -0.455, global route -0.457)
     - 0.0
     - met at every corner, +0.034 fast
     - 0
     - 0 router violations, 0 antenna nets; DRC passes
     - SIGNOFF PASS, 29 groups passed, no pending row; every own check passes; every stage's figures R13's and R14's
   * - T31
     - c57c32b
     - a second make of the hand-off views and their reports in a copy of R16's folder, ``--debug=b``, stopped (runs/, R16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the slow views are remade though their key is unchanged; without ``ROUTE_WITH_OVERFLOW=1`` the route stages run again
   * - T32
     - c57c32b
     - ``make --debug=v -o build/flow/10_final.odb`` of the slow Liberty and ``clock_slow.txt`` in a copy of R16's folder (runs/, R16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the slow SPEF, the second target of the views' pattern rule, is remade against a key that make reports as older
   * - F2
     - e8d373b
     - ``signoff --only lock,design,bench,coverage,mutants``, the BIST modes of 1 to 4 cycles in the bench (runs/, R17)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed; bench 16 of 16, coverage 100%, mutants 28 of 30 and 18 of 20; the ``ENTER`` fault of ``tmx_mbist`` fails ``+test=mbist``
   * - R17
     - e8d373b
     - stages by make in an empty build folder at ac46efb (same flow files), then ``make -j3 signoff`` at e8d373b in that folder, 12 threads (runs/, R17)
     - +0.005 (sign-off, slow)
     - 0.0
     - met at every corner, +0.034 fast
     - 0
     - DRC passes
     - SIGNOFF PASS, 28 groups passed, lock not applicable (no locked limits beside the clone); every own check passes; signoff.csv and picture byte for byte R16's
   * - F1
     - 9f822ce
     - ``signoff --only lock,design,bench,mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 11 of 11, mutants 27 of 30 and 18 of 20

Records:

- *S1: first synthesis and STAGE_DEPTH*, the cell count and the choice of depth.
- *P1 to P4: placement and the judge path*, the placements and the RTL changes
  they called for.
- *P5 to P9: placed timing and congestion*, the RTL and floorplan changes that
  met the placed target.
- *R1: first full pass*, the first run to GDS and through the whole sign-off.
- *P11: the floorplan that routes*, the floorplan and placement rules that
  followed R1's overflow.
- *R2: second pass to layout*, P11 routed to GDS, with its clock-gate branch
  that the column split left slow.
- *R3: third pass, one make signoff command*, the first pass from a clean
  checkout, with a clean detailed route, and the channel width probe P12.
- *P13: clock balance and the channels' mouths*, the tree's gate drivers, delay
  padding and early SRAM clocks, the calendar pin drivers and the global route
  without overflow, as trial stages.
- *R4: the first full run with the balanced clock tree*, its clean route, the
  ECO stage's three attempts and the sign-off target without it.
- *R7: sign-off's capacitance factors and repair on the global route*, why the
  flow read setup 0.5 ns better than the sign-off, trial T1, and the run.
- *R9: the release run, with trials T3 to T6*, the release run of 1.0, the
  ECO stage on R7's routed database, with and without its moves across the
  column's edge and its layer adjustments, and a second repair round by sizing.
- *R10: the release run, uninterrupted; route detours; the ECO, T7 to T11*,
  the release run of 1.0 in one piece, the nets that the global route sends
  round the calendar column, the ECO on the guides of the nets it changes, and
  the sign-off with it (T10).
- *R11: make signoff with the ECO stage, on a slower machine*, the run from a
  clean checkout with the ECO stage, and the sign-off's timing groups on it.
- *T22 to T26: a clock trunk laid from the floorplan*, what sets the tree's
  insertion, and five trunk trials on R11's placement, after the tree stage and
  two of them at the global route.
- *T27 to T29: useful skew in the ECO stage, and the trunk routed to the end*,
  R11's worst paths read by cause, the ECO stage's clock-gate moves and weak
  drivers from the extraction, and the floorplan trunk through the ECO stage.
- *R13: the judge arithmetic as units of their own, trunk by default*, T27's
  misses read by cause, the RTL change and its equivalence proof, the ECO
  hold margin, the frozen outline, and the run.
- *R14: a second ECO round on the extraction of the first*, R13's setup
  misses and clock slew read by cause, the ECO stage's round 2, trial T30, and
  the run.
- *R16: make signoff from an empty build folder, with settings in the keys*,
  the stage keys with every setting a stage reads, the run from an empty
  folder that signed the block off, and trials T31 and T32.
- *R17: the stricter BIST bench, and make signoff on its commit*, F2, the fault
  that the bench now shows, and the sign-off of commit e8d373b.
- *F1: bench and mutants*, with the survivors.
- *Flow decisions*, the settings that decided the placement figures.
- The layout picture of the README shows the final database of R16 (byte for
  byte R14's picture), drawn by the layout picture scripts.
