==========================================
R9: the release run, with trials T3 to T6
==========================================

R9 is the release run of 1.0: ``make signoff`` from a clean checkout of commit
65c660c with an empty build folder, at 12 threads, not resumed. Its flow is
R7's (commit 9983fc1). The commits between them change the documents and the
ECO stage, which ``make signoff`` leaves out at 65c660c as it did at 9983fc1.
Four trials ran beside and after it on R7's databases, which are R9's.

First start (R8)
================

Commit b9be6e2 turned the ECO stage on by default, and ``make signoff`` was
started from a clean checkout of it. Trial T3 (below) then read setup -13.7 ns
after the ECO's reroute on R7's routed database, which R8 would have reproduced,
so R8 was stopped at the start of its global-route stage. Its databases up to
the tree (``1_synth.v``, ``7_place.odb``, ``8_cts.odb``) were byte for byte
R7's. Commit 65c660c turned the ECO stage off again, and R9 started from a
fresh clone of it.

R9
==

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to the tree
     - 60, 136, 460 and 420 s (synthesis, global placement, placement, tree)
     - ``1_synth.v``, ``7_place.odb`` and ``8_cts.odb`` byte for byte R7's
   * - global route with its repair
     - 3,533 s (R7: 1,781 s; the single-threaded hold repair ran beside trial T4)
     - 0 overflow, no congested cell after the repair's incremental route;
       ``9_1_groute.odb`` byte for byte R7's
   * - detailed route
     - 3,349 s
     - 0 violations, 0 antenna nets after 3 antenna rounds; ``9_route.odb``
       byte for byte R7's
   * - final, GDS, fill, views
     - 125, 12, 49 s and about 4 minutes
     - ``10_final.odb`` and ``10_final.gds`` byte for byte R7's

R9 reproduces R7 exactly, so its figures are R7's. It is the run that R7 was
meant to be, from a clean checkout and not resumed. The layout picture drawn
from R9's final database is byte for byte the committed one.

Sign-off
--------

``make signoff`` started the sign-off with ``--record`` at 22:38, once the
views were written, and ``make release-check`` ran the release bars on the
same database beside it, while trial T5 (below) ran too. At 23:06, after LVS
had passed, the kernel's out-of-memory killer stopped the sign-off's main
process (8.4 GB resident); the release bars' run and its DRC and LVS were
holding memory at the same time. ``make signoff`` then ran its own checks,
and ``em-check`` and ``ir-report`` failed for want of the sign-off's folder.
The flow's databases were complete by then and are not affected. The sign-off
was started again by hand on the same database with the same command
(``signoff run signoff/dornie_tmx.toml -j 8 --out build/signoff/dornie_tmx
--record``), alone, and ``make em-check ir-report`` ran on its folder after
it. Every other own check ran in ``make signoff`` itself.

The sign-off run by hand ended SIGNOFF OPEN at 01:07, in 78 minutes: 27
groups pass, slack and electrical are open on their pending rows, and
``record`` is not applicable, since the run wrote runs/signoff.csv. Its
figures are R7's, so runs/signoff.csv is unchanged. Its last lines::

    PASS  drc          3 of 3 items passed, 4713 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dornie_tmx (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The release bars (``make release-check``, ``--release``) end SIGNOFF FAIL:
28 groups pass, slack and electrical fail, as open items do under the
release bars, and ``record`` passes against the runs/signoff.csv of
65c660c, which holds R7's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (sign-off)
   * - setup, slow, ``func`` and ``mbist``
     - -1.427 ns, 344 endpoints (TNS -81.6), ``u_history.pointer[0]`` to
       ``u_history.record[38]``
   * - hold, slow / typical / fast
     - -0.012 / -0.011 / -0.069 ns (at slow ``scan_in_17`` into chain 17; at
       fast 17 endpoints, output 5's ``insert_fine[1]`` to calendar 5's
       ``A_DIN[24]``)
   * - slew, capacitance, fanout misses at slow
     - 9, 9, 0 (worst calendar 5's ``A_BIST_MEN`` at 1.502 ns against 0.595;
       calendar 6's ``A_DOUT[21]`` at 90.7 fF against 64)
   * - clocks
     - pass; port skew 0.430 ns, clock skew 0.814 ns, insertion 3.41 ns, clock
       slew 123 ps
   * - power, IR drop
     - 182.6 mW; VDD 9.89 mV (0.82%), VSS 9.58 mV (0.80%)
   * - DRC, LVS, antenna, routing
     - pass

Own checks
----------

- scan shift: 18 of 18 chains, 13,603 scan flops, longest 797;
- four-state reset: pass on the RTL and on the final netlist;
- BIST on the final netlist: done 5,131 cycles after ``mbist_en``, fail 0;
  the planted stuck cell in calendar 5 raised ``mbist_fail`` from cycle 342
  with fail mask 0000100000;
- clock trunks: 9 of 9 nets at twice the minimum width;
- clock report: ``clk`` registers and SRAMs 2.85 to 4.03 ns at slow (mean
  3.41), port registers at most 0.431 ns from the mean at slow and 0.306 ns
  at fast; utilization 65.5% with macros, 56.3% without;
- pin order unchanged, floorplan 46 of 46, hand-off check pass;
- current density: worst 72.1% of the allowed density, a Metal4 VDD segment
  from (1956.94, 38.54) to (1958.14, 55.56) um beside the south tap at x
  1954.7; IR: VDD 9.89 mV (0.82%) at (1800.0, 861.8) um, VSS 9.58 mV (0.80%)
  at (1812.0, 865.6) um (``make em-check ir-report`` on the sign-off run by hand; the same
  figures on the release bars' folder).

Trial T3: the ECO stage on R7's routed database
===============================================

R7's global route ended with no congested cell, so the ECO stage
(``flow/eco.tcl``, left out since R4) was run on R7's routed database (8
threads) to see whether its incremental route now keeps the changed nets on
course. It repairs design rules on the extracted parasitics, setup by sizing
and pin swaps, and hold with 50 ps to spare, then routes the changed nets
again.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction before, slow / fast
     - setup -1.427 ns, hold +0.062 / -0.069 ns
   * - ``repair_design``
     - 7 slew, 62 fanout and 11 capacitance misses, 105 buffers in 80 nets
   * - setup repair (sizing and pin swaps)
     - 270 cells resized, 170 pin swaps; -0.439 ns on its estimates
   * - hold repair
     - 260 buffers; +0.160 / +0.050 ns on its estimates
   * - incremental route
     - 1,592 nets routed again, ended congested (GRT-0115)
   * - detailed route and antennas
     - 0 violations, 2 antenna rounds with 149 diodes, 0 antenna nets (12 and
       25 minutes)
   * - extraction after, slow / fast
     - setup -13.725 ns (TNS -336.3), hold +0.156 / +0.047 ns

The worst path after the reroute runs through calendar 5's BIST compare
logic, ``u_mbist.g_check[5].read_word[57]`` to ``u_mbist.fail_mask[5]``::

     3    0.042    0.280    0.511    4.661 ^ u_mbist.g_check[5].read_word[57]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.517    9.144    6.948   11.609 v _105466_/Y (sg13g2_nand4_1)
     1    0.548    5.573    7.245   18.854 ^ _105467_/Y (sg13g2_nor3_2)

The ``nor3`` sat at the mouth of channel 2, at (1828.8, 786.2) um inside the
calendar column, with both ``nand4`` gates 220 um east of it in the channel.
The setup repair made it a ``nor3_2``, and the legalization, which keeps cells
from straddling the column's edge, put the wider cell at (1767.4, 790.0) um,
west of the column. Its nets then had to cross the mouth again. The route
guides of its input net, 12 boxes within x 1828 to 2059 and y 763 to 799 um in
R7, became 76 boxes out to the die's east edge (x 2619) and north to y 1173 um,
round the calendars and back, and the two nets came back at 0.52 and 0.55 pF.

After the reroute 35 pins are over a slew limit and 20 over a capacitance
limit at slow in the flow's view, against 9 and 9 before. The fanout buffers
that ``repair_design`` added were sized with no wire on their new nets, and
some now drive 0.3 pF (``fanout47362``, a ``buf_1``, 1.99 ns).

T4's incremental route (below) ended congested at exactly that mouth, and
trial T5 (below) shows that keeping the cells on their side of the column's
edge does not help.

Trial T4: a second repair round by sizing only
==============================================

T2 had repaired setup a second time after the global-route stage's
legalization, with buffers, and its incremental route then stopped congested
(GRT-0232). T4 ran the global-route stage on R7's tree database (3 threads,
``ROUTE_WITH_OVERFLOW`` set) with the second round held to sizing and pin swaps
(``-skip_buffering -skip_buffer_removal -skip_gate_cloning``), then the hold
repair, legalization and an incremental route.

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup, slow
     - hold, slow / fast
   * - before the repair
     - -1.070 ns (TNS -252.1)
     - -0.384 / -0.394 ns
   * - after the first repair
     - -0.784 ns
     - +0.125 / -0.009 ns
   * - after the first legalization and incremental route (R7's figure)
     - -1.706 ns
     - +0.125 / -0.010 ns
   * - after the second repair (sizing and pin swaps)
     - -0.823 ns
     - +0.125 / +0.042 ns
   * - after the second legalization and incremental route
     - -1.304 ns (TNS -105.5)
     - +0.125 / +0.046 ns

The repair took 54 minutes (3,222 s) at 3 threads. The second incremental
route ended with 6 congested cells, each over by one track, at the column's
west edge (x 1821.6 to 1828.8 um, y 756 to 871 um, the mouth of channel 2),
which ``ROUTE_WITH_OVERFLOW`` let pass. The worst path after it is calendar
5's BIST compare into ``u_mbist.fail_mask[5]`` at -1.304 ns, then the ports' ``last_expired`` and
``cycle_difference`` registers near -0.72 ns. The second round gains 0.4 ns
at the global route against R7, but the legalization still takes back 0.48 ns
of what the repair gained, and the stage stays 1.3 ns short. T4 was not routed,
since its timing is far from met, and the round is not in the flow.

Trial T5: the ECO without moves across the column's edge
========================================================

T5 ran T3 again (3 threads) with the ECO's ``clear_column_crossings`` left
out, so that the legalization alone places the resized cells. The repair was
the same (-0.439 ns on its estimates, 1,592 nets routed again), the detailed
route ended with 0 violations and 0 antenna nets after 3 antenna rounds (30
and 89 minutes), and the extraction after it read setup -14.192 ns at slow
(TNS -333.7), hold +0.157 ns at slow and +0.048 ns at fast.

T3's ``nor3`` now stayed in the column, at (1853.3, 793.8) um, and its nets
stayed short. The worst path moved to its sibling in the same compare tree,
``_105476_`` (``nand4_1``) to ``_105477_``, which sat west of the column in
R7 at (1781.3, 774.9) um and crossed the mouth of channel 2 on guides within
x 1778 to 2023 um. Resized to a ``nor3_2`` and shifted 21 um west by the
legalization, its two nets came back on guides out to x 2606 um and down to
y 237 um or up to y 1173 um, at 0.53 pF.

So any net that the ECO takes out and that must cross the mouth of channel 2
is sent round the calendars, although the detailed route had put it through
the mouth before.

Trial T6: the ECO's incremental route without layer adjustments
===============================================================

The incremental global route counts each layer's capacity less its
adjustments (Metal2 0.5, Metal3 and Metal4 0.15, Metal5 0.1), so T6 ran T3
again (12 threads, with the column moves) with every adjustment at 0. The
incremental route no longer reported congestion, the detailed route took 7
minutes and 3 antenna rounds 20 minutes (0 violations, 0 antenna nets), and
the extraction read setup -11.070 ns at slow (TNS -343.1), hold +0.153 ns at
slow and +0.046 ns at fast. ``_105466_`` to ``_105467_`` came back on guides
out to x 2619 um and up to y 1173 um, as in T3, and calendar 5's compare into
``u_mbist.fail_mask[5]`` is again the worst path, with the other calendars'
``fail_mask`` bits next (-3.35 ns and better).

The adjustments do not cause the detours. What is left to try is an ECO that
keeps the wires of nets whose pins did not move and lets the detailed route
mend the pins of resized cells in place, rather than taking every net of a
touched cell out. The stage stays out of ``make signoff`` (``ECO_STAGE=0``).
