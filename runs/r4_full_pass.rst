=================================================
R4: the first full run with the balanced clock tree
=================================================

R4 is ``make signoff`` from a clean checkout of commit 09f84fd with an empty
build folder, all stages at 12 threads. It carried P13's tree, the calendar pin
drivers, the global-route adjustments, the ECO stage with ``repair_design``
and the Metal5 strap widening under the taps.

Through the detailed route
==========================

Every stage up to the detailed route reproduced P13's figures exactly (the
tree stage's table, 3,043 and 249 hold buffers, the global route).

.. list-table::
   :header-rows: 1

   * - stage
     - R3
     - R4
   * - global route overflow
     - 99 (675 s)
     - 0 (114 s)
   * - global route, setup at slow, hold at slow and fast
     - -2.107, -1.384, -1.392 ns
     - -0.735, -0.549, -0.646 ns
   * - detailed route
     - 0 violations after 5 passes and 3 antenna rounds, 81 min
     - 0 violations and 0 antenna nets after 3 antenna rounds, 38 min
   * - extracted before the ECO, setup at slow, hold at slow and fast
     - -1.045, -0.580, -0.564 ns
     - -1.059, -0.090, -0.211 ns

Hold after routing fell from about -0.57 to -0.09 and -0.21 ns. Setup did not
improve: the worst path, from ``u_timebase.now[1]`` to
``g_output[3].u_output.trigger_seq[7]``, ends on an ``o21ai_1`` that drives
0.099 pF over the channel's mouth (1.49 ns transition, 1.21 ns), after a
``buf_1`` driving 0.167 pF (0.76 ns). The BIST's ``fail_mask[5]`` path has a
``nor3_1`` and a ``nand4_1`` each driving 0.07 pF (1.14 and 1.49 ns). Weak
gates on long wires under the kit's 2.5 ns transition limit, which the
placement repair holds to 1.0 ns and nothing after it does.

The ECO stage
=============

``repair_design`` found 21 slew, 117 fanout and 48 capacitance misses on the
extracted block and added 199 buffers, and the sizing and hold repair followed:
setup -0.235 ns and hold +0.052 and +0.050 ns on the resizer's estimates, with
1,143 cells added and 2,572 nets to route again. The detailed route of the
changed nets was clean after 5 passes.

The incremental global route ended congested (GRT-0115, allowed by
``ROUTE_WITH_OVERFLOW``). The first antenna round's diodes (76) were routed
globally by the resizer's antenna repair, which has no such leave, so it marked
its guides congested, and the detailed route refused them::

    [INFO GRT-0015] Inserted 76 diodes.
    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 291 DRT-0352

The ECO's incremental route still used R3's adjustments (Metal3 0.2, Metal5
0.15). With the global route stage's (0.15, 0.1) at ea4c932, R4 was resumed
from its routed database and stopped the same way (74 diodes). R5, a clean run
of ea4c932 started alongside, was stopped at its tree stage, since it would
have reached the same database and the same stop.

The antenna rounds now put their diodes by odb beside each pin that
``check_antennas`` names and route those nets through the same incremental
route as the ECO's own changes (1188c7f). R4 was resumed a second time at that
commit. Its rounds placed 94, 16 and 8 diodes and left 3 antenna nets, and the
route stayed clean. R6, a clean run of 1188c7f, was started alongside it.

Extraction after the ECO then read setup -13.1 ns at slow, and the hand-off
views stopped on three loaded pins without parasitics::

    Error: handoff_corner.tcl, 57 3 loaded nets have no parasitics:
    delaybuf_1_pclk/X wire41740/X clkpad_367/A

Both nets (``net41739`` after the ``clk`` root buffer, ``delaynet_1_pclk``) are
on the trunk rule and held wires, but not to their pins. The router had taken
the wire off a pin without counting an open, as it had done to the port nets
of ``clk`` and ``pclk`` in a trial ECO, for which the ECO already routed those
two nets whole. Every net on the trunk rule is now routed whole before each
detailed route of the ECO, and the stage stops when a loaded net is left
without parasitics (9a49d64). R6 would have reached the same database and
was stopped in its detailed route. R4 was resumed a third time at 9a49d64.

That resume passed the ECO: 9 trunk nets routed whole before each route, the
same three antenna rounds, 3 antenna nets left, every loaded net annotated. But
its extraction still read setup -13.169 ns at slow and -1.491 ns at fast. The
worst path runs through calendar 5's BIST compare logic: a ``nand4_1`` and a
``nor3_2`` (resized from ``nor3_1`` by the ECO) each drove about 0.48 pF, where
the routed block had 0.07 pF on the same nets between the same cells::

    1    0.484    8.553    6.456   10.723 v _105476_/Y (sg13g2_nand4_1)
    1    0.463    5.001    7.658   18.381 ^ _105477_/Y (sg13g2_nor3_2)

The ECO's incremental route ends congested, and the nets that it routes again
go round the congestion, here about 2.4 mm for a 260 um connection through a
channel's mouth. The setup repair and ``repair_design`` change such nets, so
the ECO cannot close anything until its route keeps them on course. The
sign-off target now passes the routed database on unchanged
(``ECO_STAGE=0``, 7f589de), and R4 was resumed a fourth time at that commit,
from its routed database.

Sign-off
========

R4's fourth start ran the final stage, the GDS, the hand-off views and the
whole sign-off on the routed block (``signoff 1.6d``, 8 jobs, 92 minutes, DRC
the longest group at 89 minutes)::

    SIGNOFF FAIL dornie_tmx (not signed off): 26 passed; failed: clocks, record;
    open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The clock checks all pass; the group fails only on its pending row, which
R4's start commit still held and which was removed since. The record check
compares with runs/signoff.csv, which holds R3's figures (hold -0.695 ns
against R4's -0.188). No ``--record`` or ``--release`` run has been made on R4.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup at slow, ``func`` and ``mbist``
     - -1.507 ns, 496 endpoints
     - -1.554 ns, 479 endpoints
   * - hold at slow, typical, fast
     - -0.695, -0.527, -0.517 ns
     - -0.103, -0.150, -0.188 ns
   * - port skew at slow, typical, fast
     - 1.189, 0.923, 0.748 ns
     - 0.397, 0.330, 0.284 ns
   * - clock skew, insertion at slow (sign-off)
     - 2.73, 2.45 ns
     - 0.696, 3.41 ns
   * - clock pin slew at typical
     - 151.3 ps
     - 146.0 ps
   * - slew, capacitance, fanout misses at slow
     - 169, 86, 2
     - 112, 73, 2
   * - power
     - 179.8 mW
     - 182.0 mW
   * - IR drop at peak, VDD and VSS
     - 9.58, 9.25 mV
     - 9.72, 9.42 mV
   * - worst current density, share of the allowed
     - 104.5% (Metal5 at the south 3W/4 tap)
     - 71.9% (Metal4 of bank 1 under that tap); Metal5 44.9%
   * - DRC, LVS, antenna, routing
     - pass
     - pass

The worst setup path is the one read before the ECO: ``u_timebase.now[1]`` to
output 3's ``trigger_seq[7]``, through a ``buf_1`` driving 0.167 pF and an
``o21ai_1`` driving 0.099 pF across channel 1's mouth. The hold misses are
scan hops into output 4's ``read_word`` registers at the channel's far end,
whose clock arrives late against the hop's source (27 endpoints at slow, 299
at fast). Both are what the ECO stage was to repair.

The own checks all passed on R4's final database: scan shift through 18 of 18
chains, the four-state reset simulation on RTL and netlist, BIST with the
planted stuck cell in calendar 5 caught (fail mask 0000100000), current density
(worst 71.9%), IR (VDD 9.72 mV, 0.81%), clock trunks (9 of 9), the clock report
(port registers at most 0.398 ns from the mean at slow, 0.285 ns at fast), the
pin order and the floorplan rules (46 of 46).

What failed or went unchecked
=============================

- No run of the current commit is clean and unresumed. R4 ran unresumed
  through the detailed route only.
- The ECO stage is out of ``make signoff``; its own route must keep the
  changed nets on course before it can repair the setup, hold and electrical
  misses above.
- The sign-off was not run again with the renewed pending list, nor with
  ``--record`` or ``--release``.
- The hand-off check passed on R4's views: the pin check, the block session
  (every view read without a warning, every instance linked, ``check_setup``
  clean) and the wrapper session (model, abstract and netlist agree on every
  pin, every pin reached).

Hand-off views
==============

``make handoff`` wrote, from R4's final database: ``dornie_tmx.gds``,
``dornie_tmx.lef`` (1,134 signal pins and the ten TopMetal2 taps as VDD and
VSS pins, checked against handoff/pin_order.txt and the grid), Liberty and
SPEF at slow, typical and fast, the final netlist, and the SDC of ``func``,
``scan_shift`` and ``mbist``. The pin order regenerated from the final
database is unchanged. Clock arrival at the port registers
(``make port-clock``, slow, no derates)::

    clock clk mean arrival 3.413 ns over 13550 registers
    group            clock ports sinks   min_ns  mean_ns   max_ns  min-mean  max-mean
    trigger outputs  clk     120   120    3.412    3.575    3.810    -0.001    +0.398
    vec_in           clk     144   144    3.427    3.435    3.459    +0.014    +0.046
    vec_out          clk     144   144    3.385    3.393    3.405    -0.028    -0.008

``make handoff-check``::

    PASS: every pin shape on its edge, layer and centre as in handoff/pin_order.txt
    result: pass (every view read without a warning, every instance linked, check_setup clean)
    result: pass (the top linked to the model, the abstract, the model and the netlist agree on every pin, check_setup clean, every pin reached)

``make em-check`` (1.25 times peak, share of 60% of the LEF limit)::

    Metal4       71.9%  Metal4 segment of VDD from (1956.94, 38.54) to (1958.14, 55.557), 2.425 mA over 2.81 um
    Metal5       44.9%  Metal5 segment of VDD from (1948.11, 40.46) to (1950.45, 38.72), 9.694 mA over 18.00 um
    TopMetal1    53.3%  TopMetal1 segment of VSS from (2192.95, 1722.3) to (2194.9, 1730.41), 47.963 mA over 10.00 um
    VDD  south x  1954.655 um    33.41 mA    41.77 mA
