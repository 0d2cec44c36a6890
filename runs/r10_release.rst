======================================================================
R10: the release run, uninterrupted; route detours; the ECO, T7 to T11
======================================================================

R10 is the release run of 1.0: ``make signoff`` from a clean clone of commit
65c660c (tag ``v1.0``) with an empty build folder, at 12 threads, not
resumed, started at 01:48 and ended at 04:27 with exit status 0. It ran
through in one piece: the flow, the hand-off views, the sign-off with
``--record`` and every own check. It takes over from R9 as the run that the
README's figures name, since R9's sign-off had to be run again by hand after
an out-of-memory kill. ``make release-check`` ran the release bars on its
database after it.

Trials T7 and T8 ran beside R10's detailed route and sign-off at 3 threads,
and T9 beside its sign-off at 3 threads under a watchdog that would have
stopped the trial, not the sign-off, had free memory fallen under 4 GB. T8
was stopped by hand at 03:32 with 2 GB free; the sign-off was not touched.

R10
===

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to the tree
     - 43, 92, 297 and 270 s (synthesis, global placement, placement, tree)
     - ``1_synth.v``, ``7_place.odb`` and ``8_cts.odb`` byte for byte R9's
   * - global route with its repair
     - 1,725 s (R9: 3,533 s beside trial T4)
     - ``9_1_groute.odb`` byte for byte R9's
   * - detailed route
     - 2,518 s (R9: 3,349 s)
     - ``9_route.odb`` byte for byte R9's
   * - final, GDS, fill, views
     - 72, 7, 32 s and about 4 minutes
     - ``10_final.odb``, ``10_final.gds`` and every hand-off view byte for
       byte R9's, but for the date line of the three SPEF files
   * - sign-off
     - 03:17 to 04:19 (DRC 3,718 s)
     - SIGNOFF OPEN, below
   * - own checks
     - 04:19 to 04:27
     - all pass, below

The flow repeats exactly at 12 threads, so R10's figures are R9's and R7's,
and the runs/signoff.csv that R10's sign-off wrote is byte for byte the
committed one. ``handoff/pin_order.txt`` came out unchanged.

Sign-off
--------

SIGNOFF OPEN: 27 groups pass, slack and electrical are open on their pending
rows, and ``record`` is not applicable, since the run wrote runs/signoff.csv::

    OPEN  electrical   10 of 28 items passed, 668 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst g_calendar[5].u_calendar.u_macro/A_BIST_MEN 1.502 ns (at most 0.5952), u_history_bank_1.u_macro/A_DIN[9] 0.792 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst g_calendar[6].u_calendar.u_macro/A_DOUT[21] 90.72 fF (at most 64), g_calendar[6].u_calendar.u_macro/A_DOUT[15] 89.52 fF (at most 64)
    OPEN  slack        52 of 63 items passed, 671 s
            fail setup/func/slow_1p08V_125C: -1.4266 ns (at least 0), u_history.pointer[0]$_DFFE_PN1P_/Q to u_history.record[38]$_DFF_P_/D; 344 of 28896 endpoints miss, by 81.55 ns in all
            fail hold/func/slow_1p08V_125C: -0.012072 ns (at least 0), scan_in_17 to u_mbist.g_check[7].read_word[1]$_DFF_P_/SCD; 1 of 28865 endpoints miss, by 0.01207 ns in all
            fail hold/func/fast_1p32V_m40C: -0.069483 ns (at least 0), g_output[5].u_output.insert_fine[1]$_DFF_P_/Q to g_calendar[5].u_calendar.u_macro/A_DIN[24]; 17 of 28865 endpoints miss, by 0.4515 ns in all
    PASS  drc          3 of 3 items passed, 3718 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dornie_tmx (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The release bars (``make release-check``, ``--release``, 04:37 to 05:08,
after the sign-off) end SIGNOFF FAIL: 28 groups pass, ``record`` among them
(17 of 17 against the runs/signoff.csv of 65c660c), and slack and electrical
fail with the same figures, as open items do under the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dornie_tmx (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

All ran inside ``make signoff`` and passed, with R9's figures:

- scan shift: 18 of 18 chains, 13,603 scan flops, longest 797;
- four-state reset: pass on the RTL and on the final netlist;
- BIST on the final netlist: done 5,131 cycles after ``mbist_en``, fail 0;
  the planted stuck cell in calendar 5 raised ``mbist_fail`` from cycle 342
  with fail mask 0000100000;
- clock trunks: 9 of 9 nets at twice the minimum width;
- clock report: ``clk`` registers and SRAMs 2.852 to 4.028 ns at slow (mean
  3.411), utilization 65.48% with macros, 56.25% without;
- pin order unchanged, floorplan 46 of 46;
- hand-off check (``make handoff-check``): a first OpenROAD session loaded
  the final netlist (``dornie_tmx.v``) with its slow SPEF, the kit's and the
  SRAM's LEFs and slow Liberty, and the ``func`` SDC; a second loaded the
  kit's LEFs, the block's LEF (``dornie_tmx.lef``, 1,136 pins), its slow
  Liberty (``dornie_tmx_slow.lib``), the kit's slow Liberty, a top written
  from the netlist's port declarations and the same SDC. They report, in that
  order::

      result: pass (every view read without a warning, every instance linked, check_setup clean)
      result: pass (the top linked to the model, the abstract, the model and the netlist agree on every pin, check_setup clean, every pin reached)

- current density: worst 72.1% of the allowed density, the Metal4 VDD
  segment from (1956.94, 38.54) to (1958.14, 55.56) um beside the south tap
  at x 1954.7; IR: VDD 9.89 mV (0.82%) at (1800.0, 861.8) um, VSS 9.58 mV
  (0.80%) at (1812.0, 865.6) um.

Route detours in the release database
=====================================

``flow/report_detours.tcl`` (a report, not a check) reads the route guides
of every signal net in a routed database and lists the nets whose guides'
half perimeter exceeds their pins' by more than 100 um. On R10's
``9_route.odb`` (byte for byte R9's and R7's) it lists 66 of 110,040 nets,
13 of them with guides out to the die's east edge, more than 100 um east of
their easternmost pin (``runs/r10_detours.txt`` holds the report's head)::

    signal_nets 110040
    detoured_nets 66
    detoured_to_east_edge 13
    ...
    net39171 873.0 1337.9 2223.4 2619.5 yes wire39172/X
    net39170 878.6 1323.5 2226.7 2619.5 yes wire39171/X
    net38487 731.4 1229.9 2211.4 2619.5 yes load_slew38488/X
    net38259 877.0 1201.1 2416.3 2619.5 yes wire38260/X
    net37053 730.8 1172.3 2247.4 2619.5 yes wire37054/X
    net37051 740.8 1166.4 2254.1 2606.4 yes wire37052/X
    ...

Three of the open items sit on such nets:

- the worst setup path: ``_047484_``, the output of the ``nand2_2``
  ``_103995_`` at (2587, 770) um at the east end of channel 2, whose one load
  ``wire45202`` stands at (1806, 849) um at the channel's mouth, 860 um of
  pin span on 1,273 um of guides that run out to x 2619.5 and up to
  y 1166 um;
- the worst slew miss: ``net35942``, calendar 5's ``A_BIST_MEN``, driven
  from (1783, 489) um south of the column, on guides through channel 3 to the
  east edge, north along it and back west into channel 2 (1,144 um of guides
  for 681 um of pins);
- clock nets: ``clknet_column_10``, ``clknet_4_11_0_clk_regs`` and the first
  nets of output 4's ``release_clk`` and ``fire_clk`` trees, each on guides
  out to the east edge.

The mouth of channel 2 is the narrowest point. Counting the nets whose pins
lie both west of the column and in a column region (a channel with its
calendar pair, or the band under the column): 317 cross into channel 0,
371 into channel 1, 493 into channel 2, 440 into channel 3 and 221 into the
band. In the global route's congestion map the routing cells at the mouth
of channel 2 (x 1807 to 1814 um, y 735 to 865 um) use 28 to 34 of 34
horizontal tracks (Metal3 and Metal5 after the adjustments). Nets that do
not fit go round the calendars through the east ends of the channels. The
cause is how many nets the column's regions share with the west logic, set
by where the placer puts each output's logic; the layer adjustments are not
it (T6).

Trial T7: the ECO with the guides of the nets it came from
===========================================================

T7 ran the ECO stage on R9's routed database (3 threads, beside R10) with
one change: after the incremental route, each changed net gets back the
route guides of the net or nets it came from (itself if it existed before,
else the nets reached through the cells that the ECO added), in place of the
incremental route's guides. The detailed router extends a guide to a pin
outside it.

.. list-table::
   :header-rows: 1

   * - step
     - T6
     - T7
   * - incremental guides detoured (over 100 um beyond the pins)
     - not counted
     - 29 of 1,592 changed nets (guides replaced)
   * - detailed route
     - 0 violations
     - 36 shorts on 2 nets, 100 after 3 antenna rounds (127 diodes)
   * - setup at slow, extracted after
     - -11.070 ns (TNS -343.1)
     - -3.265 ns (TNS -395.3)
   * - hold at slow / fast, extracted after
     - +0.153 / +0.046 ns
     - +0.160 / +0.047 ns
   * - time
     - 7 + 20 minutes (12 threads)
     - 28 + 74 minutes (3 threads beside R10)

The shorts are two nets of calendar 5's ``A_BIST_MEN`` (``net35942`` and the
new ``net47334``): a buffer that ``repair_design`` placed lay outside the old
guides, which themselves ran round the east edge, and the router bridged the
gap on Metal4 straight across calendar 5's supply pins.

The worst path after T7 is no detour. It is ``u_regfile.cfg_horizon[11]``
into port 7's ``u_accepted_gate``, through ``fanout47362``, a ``buf_1`` that
``repair_design`` added for a fanout limit and that drives 0.348 pF at a
2.185 ns slew::

     4    0.348    2.185    1.675    6.313 ^ fanout47362/X (sg13g2_buf_1)
     4    0.075    0.483    0.943    7.256 ^ fanout47361/X (sg13g2_buf_1)
     8    0.192    1.213    1.101    8.357 ^ fanout47360/X (sg13g2_buf_1)

``repair_design`` counts 62 fanout misses on the routed database, where the
sign-off counts none, and sizes its fanout buffers with no wire on their new
nets (EST-0027), since those nets have no parasitics until they are routed.
T3 had shown the same buffer at 1.99 ns.

Trial T8 (stopped)
==================

T8 was T7 with the incremental route's guides kept beside the restored ones,
so that a new buffer outside the old guides is still reached on a routed
path. It was stopped by hand before its detailed route, when memory ran
short beside R10's sign-off (2 GB left); no figures.

Trial T9: T8 without the ECO's fanout buffers
=============================================

T9 ran T8's ECO (3 threads, beside R10's sign-off) with the fanout buffers
that its ``repair_design`` adds taken out again at once (``remove_buffers``
on the new ``fanout*`` cells, 95 of its 105 buffers). The sign-off counts no
fanout miss on R10's database, since it does not count antenna diodes as
fanout, while the flow's view counts each diode as a load; the 10 buffers
for slew and capacitance stay.

.. list-table::
   :header-rows: 1

   * - step
     - T9
   * - cells added, resized
     - 271 (10 design-rule buffers, 261 hold buffers), 236
   * - incremental guides detoured (over 100 um beyond the pins)
     - 8 of 1,429 changed nets; every changed net routed on its old guides and
       its new ones together
   * - detailed route
     - 0 violations (26 minutes); 1 antenna round, 37 diodes on 6 nets, 0
       antenna nets (18 minutes)
   * - setup at slow, extracted after
     - -0.630 ns (TNS -10.5), against -1.427 (TNS -81.9) before
   * - hold at slow / fast, extracted after
     - +0.160 / +0.046 ns, against +0.062 / -0.069 before
   * - flow's view of the design rules at slow, after
     - 1 slew miss (calendar 5's ``A_BIST_MEN``, 0.86 ns against 0.60; before
       1.50), 7 capacitance misses on SRAM ``A_DOUT`` pins (up to 80 fF
       against 64), and fanout misses that count antenna diodes as loads

The worst path after T9 is calendar 6's BIST compare, ``u_mbist.g_check[6].read_word[52]``
into ``u_mbist.fail_mask[6]``, where a ``nand3b_1`` drives 78 fF at a 1.1 ns
slew::

     3    0.149    0.490    0.703    4.293 ^ u_mbist.g_check[6].read_word[52]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    0.027    0.560    0.672    4.964 v _105373_/Y (sg13g2_nand4_1)
     1    0.078    1.105    0.940    6.454 v _105374_/Y (sg13g2_nand3b_1)

The repair had expected -0.439 ns at worst on its estimates. T9's ECO is the first to leave the
routed block better than it found it: 0.8 ns of setup, every hold miss and
8 of the 9 slew misses in the flow's view.

T10: the sign-off with the ECO stage
====================================

T10 is ``make signoff ECO_STAGE=1 SIGNOFF_FLAGS=`` in a copy of R10's build
folder, with T9's ECO script, at 12 threads: it resumed at the ECO stage
(1,192 s; the same figures as T9 at 3 threads), then ran the final stage,
the GDS, the views, the whole sign-off without ``--record`` (05:03 to
05:58, DRC 2,968 s) and every own check. It is not a run from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - T10
   * - setup, slow, ``func`` and ``mbist``
     - -1.427 ns, 344 endpoints (TNS -81.6)
     - -0.630 ns, 84 endpoints (TNS -10.5), ``u_mbist.g_check[6].read_word[52]``
       to ``u_mbist.fail_mask[6]``
   * - hold, worst of every mode and corner
     - -0.069 ns at fast (17 endpoints), -0.012 ns at slow
     - +0.034 ns, met everywhere
   * - slew / capacitance misses at slow
     - 9 / 9 (``A_BIST_MEN`` 1.502 ns; ``A_DOUT[21]`` 90.7 fF)
     - 1 / 7 (calendar 5's ``A_BIST_MEN`` 0.858 ns against 0.595; history bank
       0's ``A_DOUT[30]`` 79.8 fF and calendar 6's ``A_DOUT[11]`` 75.3 fF
       against 64)
   * - DRC, LVS, antennas, routing, IR, clocks
     - pass
     - pass
   * - power; IR VDD / VSS; worst current density
     - 182.6 mW; 9.89 / 9.58 mV; 72.1%
     - 182.7 mW; 9.90 / 9.59 mV; 72.2% (the same Metal4 segment)
   * - port registers from the mean, slow / fast
     - 0.431 / 0.306 ns
     - 0.453 / 0.320 ns

The verdict is SIGNOFF FAIL, 27 groups passing, slack and electrical open on
their pending rows, and ``record`` failing, since the run compared its setup
slack with the committed runs/signoff.csv, which holds R10's -1.4266 ns::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: -0.63031, recorded as -1.4266 (within 0.14)
    SIGNOFF FAIL dornie_tmx (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every own check passed on T10's database: scan shift 18 of 18 chains,
four-state reset on RTL and netlist, BIST with the planted fault caught (fail
mask 0000100000), 9 of 9 trunk nets, floorplan 46 of 46 and the hand-off
check. ``make signoff`` runs the ECO stage from the commit after this record
on; a run from a clean checkout with it has not been made.

Trial T11: a second ECO round
=============================

T11 ran the ECO script again (3 threads) on T10's ECO database. Its
``repair_design`` found 1 slew, 7 capacitance and 64 fanout misses and kept
one buffer once its fanout buffers were out; the setup repair resized 41
cells and swapped pins on 166; hold took 7 buffers. 426 nets were routed
again, none on detoured guides, with 0 violations and no antenna round. The
extraction after it read setup -0.614 ns (TNS -7.3) against -0.630 (TNS
-10.5) before, hold +0.160 / +0.049 ns. A second round gains 0.016 ns and is
not in the flow. The compare paths of the BIST into ``u_mbist.fail_mask``
and the SRAM output pins' capacitance need a change at their cause, not
another round.

