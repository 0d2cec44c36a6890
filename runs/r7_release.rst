=====================================================================
R7: sign-off's capacitance factors and repair on the global route
=====================================================================

Why the flow read setup 0.5 ns better than sign-off
====================================================

On R4's final database the flow's own extraction read setup -1.059 ns at slow
and the sign-off read -1.554 ns, on the same path (``u_timebase.now[1]`` to
``g_output[3].u_output.trigger_seq[7]``). The two SPEF files have the same
nets, resistances and capacitances; they differ in one header line. The
sign-off's slow-corner SPEF states::

    *C_UNIT 1.12 PF

and its fast-corner SPEF 0.88, so the sign-off times the slow corner with every
extracted capacitance 12% higher and the fast corner 12% lower. Timing R4's
layout in OpenSTA with the flow's SPEF gives -1.0585 ns; with the sign-off's
slow SPEF, everything else equal, -1.5539 ns, the sign-off's figure. On that
path the gates' loads rise by 11 to 12% (the last ``o21ai_1`` from 98.8 to
110.3 fF, its transition from 1.49 to 1.66 ns). The flow's placement, tree and
route stages had repaired, and its reports had judged, at nominal
capacitance. The hand-off views already took the factors (1.12, 1.0, 0.88).

Changes (commits 43a6363 and 9983fc1)
======================================

- ``flow/rc.tcl`` sources the platform's wire and layer values through
  wrappers that repeat each capacitance per corner with the sign-off's factor.
  The global route, detailed route, ECO and final stages take the factors;
  their extraction is read per corner with the factor in the SPEF's C_UNIT
  line, as the sign-off does (``read_corner_spef``).
- The global-route stage repairs design rules (slew 10% and capacitance 15%
  inside the limits, transitions held to 1.0 ns), setup (50 ps margin, at most
  300 iterations) and hold (50 ps margin) on global-route parasitics, and
  routes the changes incrementally. R4's worst net, the ``o21ai_1`` above, was
  estimated at 56 fF after the tree and routed at 110 fF: only the route shows
  the detours at the channels' mouths.
- ``make signoff`` passes ``--record`` to the sign-off, so that
  runs/signoff.csv is written by the run; ``make release-check`` runs the
  release bars on the built database in a folder of its own.

Trial T1: the factors at placement and the tree (43a6363)
==========================================================

T1 ran 43a6363 from R4's floorplan database with the factors in every stage.
Placement took 1,336 s against R4's 347 s and ended at -1.073 ns (R4: -0.004);
the tree stage's setup repair ran past 1,040 iterations at -1.284 ns on
``g_port[0].u_port.u_accepted_gate`` and port 0's ``cycle_difference``
registers without gain, where R4's ended after 174 iterations at -0.326 ns. It
was stopped. Placement estimates are Steiner trees that miss the route's
detours by far more than 12% (the net above: 56 fF against 110 fF), so the
factors add run time there and no accuracy. Commit 9983fc1 keeps nominal
values for placement and the tree, and the factors from the global route on.

T1's global-route stage on R4's tree database (9983fc1, the same database as
R7's, byte for byte) read before its repair: setup -1.070 ns at slow (TNS
-252), hold -0.384 ns at slow and -0.394 ns at fast, against R4's -0.735,
-0.549 and -0.646 at nominal capacitance. ``repair_design`` found 604 slew, 40
fanout and 132 capacitance misses and added 425 buffers; the setup repair took
setup to -0.784 ns; the hold repair found 1,578 endpoints and after 970
iterations stood at -0.261 ns (TNS -3.9 ns at fast, on
``g_output[5].u_output.trig_fine[4]``) when T1 was stopped to free the cores
for R7.

R7
==

R7 is ``make signoff`` from a clean checkout of 9983fc1 with an empty build
folder, at 12 threads. Its stages through the tree ran once, unresumed, in 22
minutes (synthesis 87 s, global placement 205 s, placement 568 s and tree 428 s,
beside trial T1); their databases (7_place.odb, 8_cts.odb) are byte for
byte R4's. A ``pkill`` meant for T1's global-route process matched R7's as
well and stopped R7 at the start of its global-route stage; ``make signoff``
was started again in the same checkout and build folder at the same commit,
and went on from the tree database. R7 is therefore a resumed run.

Through the route
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - R4
     - R7
   * - global route overflow
     - 0 (114 s)
     - 0, and no congested cell after the repair's incremental route (1,781 s
       with the repair)
   * - global route, setup at slow, hold at slow and fast
     - -0.735, -0.549, -0.646 ns (nominal capacitance, no repair)
     - before the repair -1.070, -0.384, -0.394 ns (sign-off's factors);
       after it -0.784, +0.125, -0.009; after the incremental route and
       legalization -1.706, +0.125, -0.010
   * - repair on the global route
     - none
     - 604 slew, 40 fanout and 132 capacitance misses (with 10% and 15% to
       spare), 425 buffers and 405 resized; setup repair 111 buffers and 135
       resized; hold repair on 1,578 endpoints
   * - detailed route
     - 0 violations and 0 antenna nets after 3 antenna rounds, 38 min
     - 0 violations and 0 antenna nets after 3 antenna rounds, 50 min
   * - extracted, flow's timing
     - -1.059, -0.090, -0.211 ns (nominal)
     - -1.427, +0.062, -0.069 ns (sign-off's factors)

The repair took setup at the global route from -1.070 to -0.784 ns, but the
legalization after it undid part of that: the worst path after the
incremental route, from ``u_history.pointer[1]`` to ``u_history.record[38]``,
has a ``nand2_2`` driving 0.291 pF at a 1.43 ns transition into a chain of
``wire`` buffers (0.87 and 0.93 ns), which the repair had left fast before the
cells were legalized. The stage repairs once and legalizes after; a second
round after legalization is the next step (trial T2 runs it on the same tree
database). The same path is the worst after extraction (-1.427 ns). Hold fell
from -0.21 to -0.07 ns at fast in the flow's extraction.

Sign-off
--------

``make signoff`` ran the sign-off with ``--record`` on R7's final database,
and ``make release-check`` ran the release bars on the same database beside
it.

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (sign-off)
     - R7 (sign-off)
   * - setup, slow, ``func`` and ``mbist``
     - -1.554 ns, 479 endpoints (TNS -123.9)
     - -1.427 ns, 344 endpoints (TNS -81.6), ``u_history.pointer[0]`` to
       ``u_history.record[38]``
   * - hold, slow / typical / fast
     - -0.103 / -0.150 / -0.188 ns
     - -0.012 / -0.011 / -0.069 ns (17 endpoints at fast, output 5's
       ``insert_fine[1]`` to calendar 5's ``A_DIN[24]``)
   * - slew, capacitance, fanout misses at slow
     - 112, 73, 2
     - 9, 9, 0 (worst calendar 5's ``A_BIST_MEN`` at 1.502 ns against 0.595;
       calendar 6's ``A_DOUT[21]`` at 90.7 fF against 64)
   * - clocks
     - pass; port skew 0.397 ns, clock skew 0.696 ns, insertion 3.41 ns, clock
       slew 146 ps
     - pass; port skew 0.430 ns, clock skew 0.814 ns, insertion 3.41 ns, clock
       slew 123 ps
   * - power, IR drop
     - 182.0 mW; VDD 9.72 mV (0.81%)
     - 182.6 mW; VDD 9.89 mV (0.82%)
   * - DRC, LVS, antenna, routing
     - pass
     - pass (the release bars' run: DRC 3 of 3, LVS 10 of 10)

The flow's extraction now reads the sign-off's setup figure to the picosecond
(-1.427 ns in ``final_timing.txt``), since both time the slow corner with the
same capacitance factor.

Trial T2: a second repair round after legalization
--------------------------------------------------

T2 ran R7's global-route stage on the same tree database (3 threads) with a
second round after the incremental route: setup read -1.451 ns after the
legalization, a second setup and hold repair took it to -0.724 ns (hold
+0.125 ns at slow, +0.026 ns at fast), and the second incremental route then
stopped with GRT-0232 (routing congestion too high; the trial ran without
``ROUTE_WITH_OVERFLOW``). The second round gains 0.7 ns on the estimates but
must find its room first; it is not in the flow.

Own checks
----------

On R7's final database and views. ``make signoff`` ran every own check after
its sign-off and all passed; the same checks had been started by hand beside
the sign-off (``em-check`` and ``ir-report`` on the release bars' folder of the
same database) and gave the same figures:

- scan shift: 18 of 18 chains, 13,603 scan flops, longest 797;
- four-state reset: pass on the RTL and on the final netlist;
- BIST on the final netlist: done 5,131 cycles after ``mbist_en``, fail 0; the
  planted stuck cell in calendar 5 raised ``mbist_fail`` from cycle 342 with
  fail mask 0000100000;
- clock trunks: 9 of 9 nets at twice the minimum width;
- clock report: ``clk`` registers and SRAMs 2.85 to 4.03 ns at slow (mean
  3.41), port registers at most 0.431 ns from the mean at slow and 0.306 ns at
  fast; utilization 65.5% with macros;
- current density: worst 72.1% of the allowed density, a Metal4 VDD segment
  beside the south tap at x 1954.7 (R4: 71.9%);
- IR: VDD 9.89 mV (0.82%) at (1800.0, 861.8 um), VSS 9.58 mV (0.80%);
- pin order unchanged, floorplan 46 of 46, hand-off check pass.

Excerpts
--------

From the release bars' sign-off on R7's database (``make release-check``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  crossings    10 of 10 items passed, 306 s
    PASS  antenna      1 of 1 items passed, 1368 s
    PASS  equiv        6 of 6 items passed, 1369 s
    PASS  lvs          10 of 10 items passed, 1490 s
    PASS  placement    3 of 3 items passed, 2273 s
    PASS  drc          3 of 3 items passed, 2279 s
    PASS  power        4 of 4 items passed, 2511 s
    PASS  grid         7 of 7 items passed, 2588 s
    PASS  routing      6 of 6 items passed, 2763 s
    PASS  bench        16 of 16 items passed, 2765 s
    PASS  coverage     8 of 8 items passed, 2768 s
    PASS  macros       7 of 7 items passed, 2781 s
    PASS  gatesim      24 of 24 items passed, 2840 s
    PASS  parasitics   3 of 3 items passed, 2880 s
    FAIL  electrical   10 of 28 items passed, 2880 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst g_calendar[5].u_calendar.u_macro/A_BIST_MEN 1.502 ns (at most 0.5952), u_history_bank_1.u_macro/A_DIN
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst g_calendar[6].u_calendar.u_macro/A_DOUT[21] 90.72 fF (at most 64), g_calendar[6].u_calendar.u_
    PASS  corners      15 of 15 items passed, 2882 s
    FAIL  slack        52 of 63 items passed, 2882 s
            fail setup/func/slow_1p08V_125C: -1.4266 ns (at least 0), u_history.pointer[0]$_DFFE_PN1P_/Q to u_history.record[38]$_DFF_P_/D; 344 of 28896 endpoints m
            fail hold/func/fast_1p32V_m40C: -0.069483 ns (at least 0), g_output[5].u_output.insert_fine[1]$_DFF_P_/Q to g_calendar[5].u_calendar.u_macro/A_DIN[24]; 
    PASS  ir           2 of 2 items passed, 2995 s
    PASS  rtl          6 of 6 items passed, 3270 s
    PASS  mutants      2 of 2 items passed, 3321 s
    PASS  exceptions   3 of 3 items passed, 3744 s
    PASS  clocks       24 of 24 items passed, 3744 s
    PASS  constrained  26 of 26 items passed, 3744 s
    PASS  sdc          30 of 30 items passed, 3748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL dornie_tmx (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
