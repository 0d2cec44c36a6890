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
