=============================================================
R14: a second ECO round on the extraction of the first
=============================================================

R13 left setup 0.122 ns short on 6 endpoints and clock-pin slew at typical
over the sign-off's 150 ps on 4 pins (runs/, R13). This record reads both on
R13's database by cause, gives the change to the ECO stage that they called
for, its trial T30, and run R14, ``make signoff`` from a clean checkout of
the commit with that change, on the machine of R11 and R13 (15 cores, AMD
EPYC at 2.0 GHz, 12 threads).

Cause
=====

Read with OpenSTA on R13's sign-off database and SPEF (``func``), at slow for
setup and at slow and typical for the clock slew.

.. list-table::
   :header-rows: 1

   * - miss
     - path or pin
     - what the report shows
   * - setup -0.122 ns, -0.019 (output 1)
     - ``u_timebase.now[0]`` to output 1's ``trig_fine[2]`` and
       ``trig_code[2]``
     - ``now[0]`` fans out over the die through a buffer tree. On it stand a
       ``buf_4`` that the ECO stage itself put in after its repair
       (``eco_isolate_746888``: 428 fF, 0.686 ns slew, 0.525 ns) and a
       ``buf_1`` of placement (``fanout39438``: 68 fF, 0.435 ns slew,
       0.554 ns), then two ``buf_2`` on 114 and 66 fF. The ECO's repair
       times the nets that it changes without wire and puts its isolating
       buffers in after it, so it never saw these drivers on their wires.
   * - setup -0.101, -0.040, -0.008 (columns 5, 6)
     - port 3's ``req[5]`` and column 6's ``after_last[0]`` to ``out_rec``
     - a ``nand2_1`` on 60 fF (0.575 ns slew), a ``buf_1`` on 56 fF and a
       ``buf_1`` at the end driving 41 fF (0.267 ns slew, 0.337 ns). Every
       weak driver has a stronger twin.
   * - setup -0.018 (BIST)
     - calendar 7's ``A_DOUT`` to ``u_mbist.g_check[7].read_word[44]``
     - within 0.02 ns; not read further
   * - clock-pin slew 172.5 ps at typical (215.0 ps at slow)
     - port 1's ``deskewed_record[15]``, ``[14]`` and ``[12]``, on leaf
       ``clknet_5_16__leaf_g_port[1].u_port.deskewed_clock``
     - the leaf's ``buf_16`` leaves the driver at 41 ps, but its five
       registers lie up to 520 um apart (x 722 to 1,176 um, y 1,030 to
       1,427 um): 206 fF of wire and 1.32 kOhm in all round the edge at the
       far pins. The tree stage's leaf level of this gated tree spans the
       port's registers wherever placement put them.
   * - clock-pin slew 155.7 ps at typical
     - output 0's ``release_low[43]``
     - a leaf of output 0's ``release_clk`` tree of the same kind

At slow, 14 register clock pins read over 0.17 ns; at typical 13 read over
130 ps, 4 of them over 150 ps. Their slow slew is 1.25 to 1.33 times the
typical.

The change: round 2 of the ECO stage
=====================================

Commit 801510d runs ``flow/eco.tcl`` twice. Round 1 is the stage as it was
(its repair moved to ``flow/eco_repair.tcl`` unchanged) and writes
``9_2_eco.odb``. Round 2 (``ECO_ROUND=2``, ``flow/eco_extracted.tcl``) reads
that database, extracts it, and repairs what the extraction shows, with every
net on extracted parasitics:

- each register clock pin over 0.17 ns at slow goes, with the pins of its
  leaf within 100 um that are over too, to a ``buf_8`` at their centre, which
  the leaf then drives (``ECO_CLOCK_SLEW``, ``ECO_CLOCK_GROUP_UM``);
- setup is repaired by sizing and pin swaps only, with a 0.03 ns margin;
- hold is repaired with round 1's 80 ps margin.

The changed nets are then routed as in round 1, on the guides of the nets
they came from, with the same antenna rounds and extraction checks, and the
final stage reads ``9_3_eco.odb``. Round 1's key is unchanged by round 2's
script, so a change there reruns round 2 alone.

T30: round 2 by hand on R13's database
======================================

``ECO_ROUND=2`` on a copy of R13's ``9_2_eco.odb``, 6 threads, from the
working tree of 801510d: 14 pins over the limit moved to 11 leaf buffers,
8 cells sized up and 3 pin swaps for 13 setup endpoints (the estimate read
+0.047 ns after them), 92 hold buffers, 225 nets rerouted with 0 router
violations, 16 diodes in one antenna round. Its extraction read setup
+0.005 ns at slow, hold +0.170 ns slow and +0.034 ns fast, and 3 clock pins
still over 0.17 ns at slow. R14's round 2 repeats these figures.

R14
===

``make signoff`` in a clean clone of 801510d, 12 threads, started at 10:09,
with its build folder a copy of R13's flow folder (not its sign-off). The
stage keys are hashes of the stages' inputs, so synthesis to the detailed
route were R13's, unchanged, and make ran from the ECO stage on.

.. list-table::
   :header-rows: 1

   * - stage
     - R14
     - R13
   * - ECO round 1
     - 2,731 s; ``9_2_eco.odb`` byte for byte R13's
     - 2,548 s; setup -0.122 ns, hold +0.155 slow, +0.044 fast on its
       extraction
   * - ECO round 2
     - 2,094 s; 11 clock leaf buffers for 14 pins, 8 cells sized up, 92
       hold buffers, 103 cells added, 225 nets rerouted, 0 router
       violations, 0 antenna nets; its extraction: setup +0.005 ns at slow,
       hold +0.170 slow and +0.034 fast, 3 clock pins over 0.17 ns at slow
     - none
   * - final stage, GDS, fill, hand-off views
     - 198 s, 14 s, 66 s, 15 s; views 125 to 147 s a corner
     - 180 s, 15 s, 63 s, 14 s

With the flow's typical SPEF of the hand-off views, the highest register
clock-pin slew is 144.0 ps at typical (port 1's ``input_record[5]``, which
was at 168 ps at slow and under the limit before), against 172.5 ps in R13.

The final stage's own timing report (``final_timing.txt``) reads setup
-0.145 ns at slow and hold -0.081 ns at fast, all of it on port paths
(``ev_ready``, the ports' input gates, ``vec_out``), where the sign-off reads
+0.005 and +0.034 ns. The port budgets count from the registers' mean clock
arrival, which the constraints take when they are read, and the final stage
reads them before its SPEF. In one OpenSTA session at fast on R14's final
database, ``vec_out[92]``'s hold slack is +0.17 ns with the constraints read
before the SPEF and +0.09 ns after it, as the sign-off reads them. So the
final stage's and the ECO stage's port-path figures are not the sign-off's;
it is not yet read why R14's final stage gives -0.081 where the ECO's own
extraction gave +0.034.

Sign-off
========

R14's sign-off (``signoff run -j 8 --record`` inside ``make signoff``,
started at 11:35) ended at 13:25 with ``SIGNOFF FAIL dornie_tmx (not signed
off): 28 passed; failed: slack``. The one failing item is the pending row:
every timing item of the slack group passes, and the check says that nothing
fails under the row ``dornie_tmx:slack:*`` any more, so the row must go.

- Passed: lock, design, size, structure, equiv, bench (16 of 16), placement,
  crossings, antenna, coverage, grid, macros, parasitics, electrical (28 of
  28), corners, power, LVS (10 of 10), IR (2 of 2), routing, gatesim (24 of
  24), rtl, mutants, exceptions, clocks (24 of 24), constrained, sdc, DRC (3
  of 3, 6,571 s) and goals.
- Slack: setup +0.005 ns at slow in ``func`` and ``mbist`` (column 6's
  ``after_last[0]`` to ``out_rec[9]``), +1.320 at typical, +1.917 at fast;
  hold +0.170 ns slow, +0.104 typical, +0.034 fast; in ``scan_shift`` setup
  +2.785 ns and the same hold.
- Clocks: clock-pin slew 144.0 ps at typical (R13 172.5), mean insertion
  3.613 ns at slow, clock skew 0.863 ns, port registers at most 0.304 ns from
  the mean.
- IR 9.16 mV (0.76%) on VDD at peak; power 177.0 mW.
- Not applicable: frozen, rebuilt, levels, faults and record (the run wrote
  runs/signoff.csv, committed with this record).

The own checks in the same ``make signoff`` all pass: scan shift (18 of 18
chains, longest 797), the four-state reset simulation on RTL and netlist,
BIST on the final netlist (clean run, and the stuck cell planted in macro 5
gave ``mbist_fail`` with fail mask 0000100000), current density (worst 70.3%
of the allowed density, a Metal4 VDD segment beside the south tap at x
1,954.7 um), the drop report (VDD 9.16 mV, VSS 8.81 mV at peak; at 1.25
times peak the block drops 11.45 mV, which leaves 12.55 mV of the 2% to the
chip grid), clock trunk width (9 of 9 trunk nets), the clock report
(insertion 3.176 to 4.039 ns at slow, skew 0.863 ns; 1.287 to 1.728 ns at
fast; utilization 67.25% with macros, 58.49% without), the clock at the port
registers (1,077, at most 0.303 ns from the mean at slow, 0.116 at fast),
the pin order, the floorplan rules (utilization 53.6%) and the hand-off
check. ``make signoff`` exited with status 1 for the sign-off's FAIL alone.

The commit after this run removes signoff/pending, whose slack row was its
only row: nothing is left open on a pending row. A sign-off of that commit
on R14's database is run R15.

R15
===

``make signoff`` in a clean clone of bd4d462 (signoff/pending removed), 12
threads, its build folder a copy of R14's flow folder, started again at
14:30 with the sign-off's default 8 jobs (a first start at 4 jobs beside
R14 was stopped). The flow's stages were up to date by their keys; the
hand-off views ran again though their keys were unchanged, not yet read why.
Its sign-off ended ``SIGNOFF PASS dornie_tmx: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``: slack 63 of 63, clocks 24 of 24,
electrical 28 of 28, DRC 3 of 3 (9,005 s), LVS, IR, bench, coverage and
mutants among them. Every own check of the same ``make signoff`` passed (scan shift, reset-x,
BIST, current density 70.3%, IR report, trunks, clock and port-clock
reports, pin order, floorplan, hand-off check), and it exited 0.
