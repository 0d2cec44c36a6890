=============================
Dornie-TMX integration notes
=============================

Dornie-TMX (``dornie_tmx``) is the trigger matrix of one tester site, delivered
to the chip as a hard macro in IHP SG13G2. The die is 2619.54 by 1746.36 um. The
event ports enter on the west edge, the trigger outputs leave on the east edge,
and the APB slave, the clocks, the resets and the test pins are on the south
edge. The pattern sequencer's vector bus passes through the block from north to
south. The chip grid feeds the block through ten TopMetal2 taps on the north and
south edges.

The block is not signed off. Every measured figure in these notes comes from run
R3 and is marked with it. R3 is ``make signoff`` from a clean checkout of commit
108335c, resumed at d08d49c, and its sign-off run on that final database. The
release run will replace each R3 figure with its own. Until then the figures
describe R3's database only.


Views
=====

``make handoff`` writes the views from the release database into the build
folder's ``handoff/``. ``make handoff-check`` then loads them as the chip will.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``dornie_tmx.gds``
     - layout with metal and Activ fill
   * - ``dornie_tmx.lef``
     - abstract: every signal pin, the ten supply taps as ``VDD`` and ``VSS``
       ports on TopMetal2, and obstructions on Metal1 to TopMetal2 over the
       whole outline
   * - ``dornie_tmx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the ``func`` mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C, with ``VDD`` and ``VSS`` as pg_pins
   * - ``dornie_tmx.v``
     - final netlist, without fill and decap cells
   * - ``dornie_tmx_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``dornie_tmx_func.sdc``, ``_scan_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode, written on the built tree

The abstract's pins are held to the committed pin order when it is written, and
the check fails on any pin off its edge, layer or position. The hand-off check
then reads the netlist with the kit's cells, the slow parasitics and the
functional constraints, and reads a top that holds the block as a macro from its
abstract and slow model alone. In that top the abstract, the model and the
netlist give the same 1,134 signal pins, and the router's pin access reaches all
1,136 pins from outside the outline (R3 views). The model gives the block's
worst port slacks to within 0.3 ns of the block's own analysis at the slow
corner (R3).


Pins
====

Signal pins are 0.2 by 0.72 um and touch the die edge. They are on Metal2 on the
north and south edges and on Metal3 on the east and west edges. The pin order of every edge is
committed with the block, with the layer and centre of every pin shape.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 44

   * - edge
     - pins
     - layer
     - position (um)
   * - west
     - event port p: ``ev_valid[p]``, ``ev_ready[p]``, ``ev_time``, ``ev_code``
       and ``ev_seq`` slices, 50 pins
     - Metal3
     - each port's pins in a slice of 41.2 um, port 0 at the north (y 1598.1
       to 1639.3) to port 11 (y 115.5 to 156.7)
   * - west
     - ``ev_sync``
     - Metal3
     - y 873.18, between ports 5 and 6
   * - east
     - output k: ``trig_valid[k]``, ``trig_fine`` and ``trig_code`` slices,
       15 pins
     - Metal3
     - level with calendar k's channel, output 0 at y 1549.4 to 1561.1,
       output 7 at y 412.0 to 423.8
   * - north
     - ``vec_in[143:0]``
     - Metal2
     - x 875.04 to 1012.32, pitch 0.96
   * - north
     - three ``VDD`` and three ``VSS`` taps
     - TopMetal2
     - see Power
   * - south
     - ``pclk``, ``presetn``
     - Metal2
     - x 301.92 and 302.88
   * - south
     - APB: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - Metal2
     - x 391.20 to 468.00
   * - south
     - ``mbist_done``, ``scan_en``, ``mbist_fail``, ``mbist_en``
     - Metal2
     - x 610.08 to 612.96
   * - south
     - ``scan_in_0`` to ``scan_in_17``, ``scan_out_0`` to ``scan_out_17``
     - Metal2
     - x 633.12 to 801.12
   * - south
     - ``vec_out[143:0]``
     - Metal2
     - x 853.92 to 991.20, pitch 0.96
   * - south
     - ``clk``, ``rst_n``
     - Metal2
     - x 1811.04 and 1813.92, in the gap between the two history banks
   * - south
     - two ``VDD`` and two ``VSS`` taps
     - TopMetal2
     - see Power

The vector bus crosses the block in its own strip, 160 um wide. ``vec_out`` is
``vec_in`` delayed by exactly two ``clk`` cycles, through one register stage
beside each edge. The stages have no reset, so the bus keeps passing through
both resets and BIST. The chip routes the pattern sequencer's bus to the north
pins and the pin electronics' bus from the south pins, both at 3.5 ns.


Clocks and port budgets
=======================

``clk`` runs at 7.0 ns and ``pclk`` at 20.0 ns, asynchronous to each other in
every mode. Each has its own tree inside the block from its pin. The chip must
declare the two clocks asynchronous. Every path inside the block between them is
bounded by its own maximum delay (see APB crossing), and no port path crosses
between them.

Each budget is an external delay against the port's clock, counted from the clock
arrival at the block's registers nearest the mean arrival of that clock. Inputs
are driven by ``sg13g2_buf_4`` and outputs load 15 fF. Setup uncertainty is
0.21 ns, hold uncertainty 0.05 ns, and 5% OCV derates apply.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - ports
     - clock
     - ``func``, ``mbist``
     - ``scan_shift`` (40 ns clocks)
   * - ``ev_valid``, ``ev_time``, ``ev_code``, ``ev_seq``, ``ev_sync`` in
     - ``clk``
     - 3.8 ns
     - 3.8 ns
   * - ``ev_ready`` out
     - ``clk``
     - 3.8 ns
     - 3.8 ns
   * - ``trig_valid``, ``trig_fine``, ``trig_code`` out
     - ``clk``
     - 2.8 ns
     - 2.8 ns
   * - ``vec_in`` in, ``vec_out`` out
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``mbist_done``, ``mbist_fail`` out
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - APB in and out
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_in_N`` in, ``scan_out_N`` out
     - its chain's
     - 1.75 ns on ``clk``, 5.0 ns on ``pclk``
     - 10.0 ns
   * - ``rst_n``, ``presetn``, ``mbist_en`` in
     - none
     - 3.5 ns to the synchronizer
     - 3.5 ns to the synchronizer
   * - ``scan_en`` in
     - none
     - held at 0
     - held at 1

Every minimum delay is 0 ns. The asynchronous inputs have no hold check.

The chip balances its own registers at the block's ports against the clock
arrival at the block's port registers, at both corners. The table gives that
arrival from the block's clock pin, without derates (R3, ``make port-clock`` on
R3's final database and its hand-off parasitics). The mean of all registers of
``clk`` is 2.452 ns at the slow corner and 1.075 ns at the fast one, and of
``pclk`` 0.870 ns and 0.371 ns. The timing models hold these arrivals in their
arcs.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - port registers
     - clock
     - slow, min / mean / max (ns), R3
     - fast, min / mean / max (ns), R3
   * - event inputs, with the ports' clock gates
     - ``clk``
     - 1.528 / 2.305 / 2.423
     - 0.679 / 1.011 / 1.075
   * - ``ev_ready``
     - ``clk``
     - 2.241 / 2.348 / 2.397
     - 0.973 / 1.023 / 1.062
   * - trigger outputs
     - ``clk``
     - 2.317 / 3.040 / 3.641
     - 1.031 / 1.423 / 1.823
   * - ``vec_in``
     - ``clk``
     - 2.275 / 2.391 / 2.405
     - 1.013 / 1.059 / 1.072
   * - ``vec_out``
     - ``clk``
     - 2.351 / 2.361 / 2.383
     - 1.013 / 1.021 / 1.038
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 2.354 / 2.366 / 2.378
     - 1.025 / 1.030 / 1.035
   * - APB inputs, with the bridge's clock gate
     - ``pclk``
     - 0.350 / 0.869 / 0.896
     - 0.145 / 0.368 / 0.379
   * - APB outputs
     - ``pclk``
     - 0.852 / 0.858 / 0.865
     - 0.361 / 0.366 / 0.375

The trigger output registers of the calendar channels arrive up to 1.189 ns after
the mean at the slow corner and 0.748 ns at the fast one, which is R3's open port
skew. The earliest event input endpoints are the ports' input clock gates, whose
enable is checked at the gate's own clock pin.

At the slow corner R3's worst port paths, in the block's own analysis, are
-0.20 ns setup from the event inputs (port 0's input clock gate), -0.16 ns hold
from the scan inputs in ``func``, +0.64 ns setup to the trigger outputs and
+0.31 ns hold to ``ev_ready`` (``make handoff-check``, R3 views).


APB crossing
============

The APB slave runs on ``pclk`` and every register lives in the ``clk`` domain.
The bridge passes each transfer across by a four-phase request and acknowledge,
each through a two-flop synchronizer, while address, data and direction are held
stable. Every path between the two clocks inside the block is bounded by a
maximum delay of 7.0 ns, one ``clk`` period, and has no hold check. The bound is
met inside the block and needs nothing from the chip.

A transfer completes within 16 ``pclk`` cycles of its setup phase while both
clocks run, with a number of wait states that is not fixed. ``apb_penable``,
``apb_paddr[1:0]`` and ``apb_pwdata[31:16]`` are not read.


Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each asserts at once
and is released at the second rising edge of its own domain's clock, so that
clock must run for the release. A reset must be held low for at least 40 ns
(two ``pclk`` cycles). Either reset may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - domain
     - what it does alone
   * - ``rst_n``
     - ``clk``
     - Clears the main domain: timebase, ports, outputs, history, BIST results
       and registers. ``ev_ready``, ``trig_valid``, ``mbist_done`` and
       ``mbist_fail`` are low from the assertion. After the release the
       calendars are swept for 256 cycles, and ``ev_ready`` can first be high
       257 cycles after it. APB transfers that meet the reset end with
       ``apb_pslverr`` and read data zero, as does one begun in the first
       ``pclk`` cycle after ``rst_n`` rises. The vector bus keeps passing.
   * - ``presetn``
     - ``pclk``
     - Clears the APB bridge. ``apb_pready``, ``apb_pslverr`` and
       ``apb_prdata`` are low, and a transfer in flight is abandoned. The main
       domain keeps running with its traffic, triggers, history, counters and
       configuration. A write already taken by the main side is performed
       whole. A transfer begun in the first ``pclk`` cycle after ``presetn``
       rises completes normally.

*Dornie-TMX specification*, section Resets, gives each case in full.


Test
====

Scan
----

Scan shift is the ``scan_shift`` mode: ``scan_en`` high for the whole shift and
both clocks at 40 ns (25 MHz). The chains are stitched per clock domain, and the
reset synchronizers are in none of them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - chains
     - clock
     - length (flops), R3
     - ports
   * - 0 to 4, 6 to 17
     - ``clk``
     - 796 or 797
     - ``scan_in_N``, ``scan_out_N``
   * - 5
     - ``pclk``
     - 67
     - ``scan_in_5``, ``scan_out_5``

R3's final netlist holds 13,603 scan flops. A shift through every chain passes in
simulation on that netlist (``make scan-sim``, R3). In ``func`` and ``mbist``
``scan_en`` must be held low.

Memory BIST
-----------

The BIST runs March C- over all ten SRAMs, with a solid and a checkerboard
background, 5,120 operations.

1. Stop the event traffic.
2. Raise ``mbist_en`` and hold it high. It passes one synchronizer on ``clk``
   before the BIST mode rises.
3. ``mbist_done`` rises within 5,200 ``clk`` cycles of the BIST mode rising
   (36.4 us at 7.0 ns) and stays high. The clean run took 5,131 cycles in the
   simulation of R3's final netlist (``make bist-sim``, R3).
4. ``mbist_fail`` is high if any macro failed, and can rise before
   ``mbist_done``. The fail mask, one bit a macro, is in ``STATUS`` bits 25:16.
5. Drop ``mbist_en``. The calendars are swept for 256 cycles, and ``ev_ready``
   can rise after that.

Dropping ``mbist_en`` before ``mbist_done`` stops the run with ``mbist_done``
low. The results stay until the next run or ``rst_n``.


Power
=====

The block has one supply, 1.20 V, and draws it only through its ten TopMetal2
taps. Each tap is 10 um wide and reaches 16.9 um into the block from the die
edge, where the chip's TopMetal2 must join it. Each VDD tap is 20 um west of its
VSS tap, centre to centre.

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 26 26

   * - tap
     - net
     - centre (um)
     - at peak (mA), R3
     - at 1.25 times peak (mA), R3
   * - north W/6
     - VDD
     - 426.590, 1737.910
     - 27.02
     - 33.77
   * - north W/6
     - VSS
     - 446.590, 1737.910
     - 28.93
     - 36.16
   * - north W/2
     - VDD
     - 1299.770, 1737.910
     - 29.49
     - 36.87
   * - north W/2
     - VSS
     - 1319.770, 1737.910
     - 31.51
     - 39.39
   * - north 5W/6
     - VDD
     - 2172.950, 1737.910
     - 36.01
     - 45.01
   * - north 5W/6
     - VSS
     - 2192.950, 1737.910
     - 37.70
     - 47.12
   * - south W/4
     - VDD
     - 644.885, 8.450
     - 25.27
     - 31.59
   * - south W/4
     - VSS
     - 664.885, 8.450
     - 22.81
     - 28.51
   * - south 3W/4
     - VDD
     - 1954.655, 8.450
     - 32.04
     - 40.05
   * - south 3W/4
     - VSS
     - 1974.655, 8.450
     - 28.88
     - 36.10

The currents come from the sign-off's static analysis at the peak workload's
power, 179.8 mW, which is 149.8 mA a rail (``make em-check``, R3). The chip's
feed to the busiest tap carries 47.1 mA at 1.25 times peak, so it needs at
least 4.9 um of TopMetal2 under 60% of the LEF's DC limit (9.6 mA/um).

The specification limits the static drop to 2% of 1.20 V (24.0 mV) per rail at
1.25 times peak. The block's drop and the chip grid's drop up to the taps add, so
the limit is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - rail
     - block, at peak, R3
     - block, at 1.25 times peak, R3
     - left to the chip grid, R3
     - worst node, R3
   * - VDD
     - 9.58 mV (0.80%)
     - 11.97 mV (1.00%)
     - 12.03 mV (1.00%)
     - (1812.2, 718.2) um, at the column's west edge
   * - VSS
     - 9.25 mV (0.77%)
     - 11.57 mV (0.96%)
     - 12.43 mV (1.04%)
     - (2108.4, 487.6) um, in the channel of calendars 6 and 7

The drops are read by ``make ir-report`` from R3's sign-off run, which fed the
block at the ten taps as ideal sources. *Dornie-TMX power grid* derives the
block's grid.


Routing and keep-outs
=====================

The block routes signals on Metal1 to Metal5 and its grid on TopMetal1 and
TopMetal2, with Metal5 straps over the macros. The abstract blocks all seven
layers over the whole outline, so the chip routes nothing across the block, its
own grid included, and reaches every pin from outside the die edge. The chip
grid stops at the block's edge and joins it only at the ten taps.


State and open items
====================

The figures above come from R3, which is commit 108335c resumed at d08d49c, its
final database and its sign-off run, with the views written by ``make handoff``
on that database. R3's sign-off ends SIGNOFF OPEN, and these items are open:

- Setup misses by 1.507 ns at the slow corner inside the calendar channels and
  hold by 0.695 ns at slow and 0.517 ns at fast. At the ports the block misses
  setup by 0.20 ns from the event inputs and hold by 0.16 ns from the scan
  inputs (slow).
- Port skew is 1.189 ns at the slow corner against the sign-off's 0.5 ns, from
  the trigger output registers.
- 169 pins are over their slew limit and 86 over their capacitance limit.
- One Metal5 VDD strap segment beside the south 3W/4 tap is at 104.5% of the
  allowed current density.
- The ECO stage that repairs the routed timing has not been part of a whole run.

The release run will replace every R3 figure in these notes, the tap currents
and drops included, and will state whether the block is signed off.
