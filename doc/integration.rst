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

The block is signed off on run R16, and every measured figure in these notes
comes from it and is marked with it. R16 is ``make signoff`` from a clean
checkout of commit c57c32b with an empty build folder, at 12 threads, run once
through and not resumed. Its sign-off ends SIGNOFF PASS, and its own checks
and its hand-off views are all on its final database. Release 1.0 (run R10)
is an older database that is not signed off.


Views
=====

``make handoff`` writes the views from the final database into the build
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
1,136 pins from outside the outline, with 3,522 access points (``make
handoff-check``, R16).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst port path, slow
     - block, R16
     - model in a top, R16
     - endpoint, block and model
   * - setup from the inputs
     - +0.23 ns
     - +0.40 ns
     - port 2's ``ev_ready`` register; ``ev_valid[0]``
   * - hold from the inputs
     - +0.32 ns
     - +0.41 ns
     - the bridge's ``req_wdata[15]`` scan input; ``scan_in_4``
   * - setup to the outputs
     - +1.88 ns
     - +1.54 ns
     - ``ev_ready[6]``
   * - hold to the outputs
     - +0.32 ns
     - -0.07 ns
     - ``vec_out[82]``

The model is optimistic at the inputs, by 0.17 ns for setup and 0.09 ns for
hold, and pessimistic at the outputs, by 0.34 ns for setup and 0.39 ns for
hold. Note that a chip analysis with the model shows a hold miss of 0.07 ns
at ``vec_out[82]``, which the block itself meets with 0.32 ns, and which the
sign-off meets in ``func`` at every corner (+0.094 ns at fast).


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
arrival from the block's clock pin, without derates (``make port-clock`` on
R16's final database and its hand-off parasitics). The mean of all registers of
``clk`` is 3.613 ns at the slow corner and 1.545 ns at the fast one, and of
``pclk`` 0.844 ns and 0.359 ns. The timing models hold these arrivals in their
arcs.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - port registers
     - clock
     - slow, min / mean / max (ns), R16
     - fast, min / mean / max (ns), R16
   * - event inputs, with the ports' clock gates
     - ``clk``
     - 2.474 / 3.461 / 3.851
     - 1.092 / 1.497 / 1.639
   * - ``ev_ready``
     - ``clk``
     - 3.397 / 3.492 / 3.658
     - 1.478 / 1.508 / 1.568
   * - trigger outputs
     - ``clk``
     - 3.571 / 3.657 / 3.805
     - 1.505 / 1.563 / 1.608
   * - ``vec_in``
     - ``clk``
     - 3.513 / 3.532 / 3.569
     - 1.514 / 1.522 / 1.536
   * - ``vec_out``
     - ``clk``
     - 3.472 / 3.524 / 3.662
     - 1.471 / 1.499 / 1.549
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 3.518 / 3.601 / 3.684
     - 1.495 / 1.528 / 1.560
   * - scan inputs of the ``clk`` chains
     - ``clk``
     - 3.460 / 3.604 / 3.831
     - 1.475 / 1.534 / 1.632
   * - scan outputs of the ``clk`` chains
     - ``clk``
     - 3.367 / 3.597 / 3.830
     - 1.428 / 1.528 / 1.612
   * - APB inputs, with the bridge's clock gate
     - ``pclk``
     - 0.341 / 0.825 / 0.850
     - 0.141 / 0.350 / 0.362
   * - APB outputs
     - ``pclk``
     - 0.843 / 0.847 / 0.850
     - 0.358 / 0.362 / 0.364
   * - ``scan_in_5``, ``scan_out_5``
     - ``pclk``
     - 0.839, 0.848
     - 0.356, 0.363

The sign-off measures R16's port skew, the port register furthest from the
mean, as 0.304 ns at slow (port 0's ``input_record[8]``, early), 0.165 ns at
typical and 0.117 ns at fast, inside its 0.5 ns. The earliest event input
endpoints are the ports' input clock gates, 1.139 ns before the mean at slow,
whose enable is checked at the gate's own clock pin.

R16's worst port paths at the slow corner, in the block's own analysis and in
the timing model, are given in the table under Views (``make handoff-check``,
R16). The block meets setup and hold at every port.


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
and is released at the second rising edge of its own domain's clock. Both
clocks must run around each reset, as the specification's Resets section states.
A reset must be held low for at least 40 ns (two ``pclk`` cycles). Either reset
may be asserted alone.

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
     - length (flops), R16
     - ports
   * - 0 to 4, 6 to 17
     - ``clk``
     - 796 or 797
     - ``scan_in_N``, ``scan_out_N``
   * - 5
     - ``pclk``
     - 67
     - ``scan_in_5``, ``scan_out_5``

R16's final netlist holds 13,603 scan flops. A shift through every chain passes
in simulation on that netlist, every chain at its stitched length (``make
scan-sim``, R16). In ``func`` and ``mbist`` ``scan_en`` must be held low.

Memory BIST
-----------

The BIST runs March C- over all ten SRAMs, with a solid and a checkerboard
background, 5,120 operations.

1. Stop the event traffic.
2. Raise ``mbist_en`` and hold it high. It passes one synchronizer on ``clk``
   before the BIST mode rises.
3. ``mbist_done`` rises within 5,200 ``clk`` cycles of the BIST mode rising
   (36.4 us at 7.0 ns) and stays high. The clean run took 5,131 cycles in the
   simulation of R16's final netlist. A stuck cell planted in macro 5 raised
   ``mbist_fail`` from cycle 342 with that macro's mask bit, and ``mbist_done``
   still rose after 5,131 cycles (``make bist-sim``, R16).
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
     - at peak (mA), R16
     - at 1.25 times peak (mA), R16
   * - north W/6
     - VDD
     - 426.590, 1737.910
     - 26.20
     - 32.75
   * - north W/6
     - VSS
     - 446.590, 1737.910
     - 28.13
     - 35.17
   * - north W/2
     - VDD
     - 1299.770, 1737.910
     - 28.46
     - 35.57
   * - north W/2
     - VSS
     - 1319.770, 1737.910
     - 30.48
     - 38.10
   * - north 5W/6
     - VDD
     - 2172.950, 1737.910
     - 35.82
     - 44.78
   * - north 5W/6
     - VSS
     - 2192.950, 1737.910
     - 37.32
     - 46.65
   * - south W/4
     - VDD
     - 644.885, 8.450
     - 24.35
     - 30.43
   * - south W/4
     - VSS
     - 664.885, 8.450
     - 22.03
     - 27.53
   * - south 3W/4
     - VDD
     - 1954.655, 8.450
     - 32.63
     - 40.79
   * - south 3W/4
     - VSS
     - 1974.655, 8.450
     - 29.50
     - 36.87

The currents come from the sign-off's static analysis at the peak workload's
power, 177.0 mW, which is 147.5 mA a rail (``make signoff`` and ``make
em-check``, R16). The chip's feed to the busiest tap (north 5W/6 VSS) carries
46.65 mA at 1.25 times peak, so it needs at least 4.86 um of TopMetal2 to stay
under 60% of the LEF's DC limit (9.6 mA/um).

Inside the block every grid segment and via array stays under 60% of the DC
limit at 1.25 times peak. The table gives the worst of each layer as a share of
that 60% budget (``make em-check``, R16).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - layer
     - share, R16
     - worst segment or via array
   * - Metal1
     - 40.5%
     - VSS, (1175.66, 275.94) um, 0.243 mA/um
   * - Via1 to Via4
     - 23.7%
     - VSS stack under the south W/4 tap, (664.585, 18.805) um, 0.0568 mA a cut
   * - Metal4
     - 70.3%
     - VDD stripe under the south 3W/4 tap, (1956.94, 38.54) to (1958.14,
       55.557) um, 0.843 mA/um
   * - Metal5
     - 43.8%
     - VDD strap over history bank 1 beside the south 3W/4 tap, (1948.11,
       40.46) um, 18 um wide, 0.526 mA/um
   * - TopVia1
     - 36.1%
     - VDD array under the south 3W/4 tap, 66 cuts, 0.303 mA a cut
   * - TopMetal1
     - 51.8%
     - VSS under the north 5W/6 tap, 4.665 mA/um
   * - TopVia2
     - 18.7%
     - VDD array of the north 5W/6 tap, 40 cuts, 1.120 mA a cut
   * - TopMetal2
     - 30.4%
     - VSS tap north 5W/6, 2.923 mA/um

The worst in the block is the Metal4 stripe at 70.3% of the budget, which is
42.2% of the DC limit.

The specification limits the static drop to 2% of 1.20 V (24.0 mV) per rail at
1.25 times peak. The block's drop and the chip grid's drop up to the taps add, so
the limit is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - rail
     - block, at peak, R16
     - block, at 1.25 times peak, R16
     - left to the chip grid, R16
     - worst node, R16
   * - VDD
     - 9.16 mV (0.76%)
     - 11.45 mV (0.95%)
     - 12.55 mV (1.05%)
     - (2149.92, 1171.80) um, a filler's VDD pin on Metal1
   * - VSS
     - 8.81 mV (0.73%)
     - 11.02 mV (0.92%)
     - 12.98 mV (1.08%)
     - (1809.60, 306.18) um, a filler's VSS pin on Metal1

The drops are read by ``make ir-report`` from R16's sign-off run, which fed the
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

R16's sign-off ends SIGNOFF PASS with 29 groups passing and no pending row:
setup, hold, port budgets and port skew in every mode and corner, slew,
capacitance and fanout, DRC, LVS, antennas, routing, the power grid and the IR
check. Setup is met by 0.005 ns at slow and hold by 0.034 ns at fast. The
project's own checks in the same run pass: scan shift, the four-state reset
simulation on RTL and netlist, BIST, current density, clock trunk width, pin
order, the floorplan rules and the hand-off check. The floorplan and scan check
passes 46 items and skips one, the halo check by cell, because it reads the
placement before legalization, so the halo there rests on the cut rows alone.

These items are open:

- The clock tree's mean insertion is 3.613 ns at slow and its skew 0.863 ns
  (the sign-off's measure), against the 2 ns and 0.3 ns aimed at. The
  sign-off's clock checks pass, since every port register is within 0.5 ns of
  the mean, and the clock-pin slew is 144.0 ps at typical. Port budgets count
  from the mean arrival, so the insertion costs no port time, but it costs
  power and on-chip variation.
- The margins are small: 5 ps of setup at slow and 34 ps of hold at fast in
  the block, and the timing model shows a hold miss of 0.07 ns at
  ``vec_out[82]`` that the block itself meets (see Views).
- Release 1.0 (tag ``v1.0``, run R10) is an older database without the ECO
  stage. Its sign-off ends SIGNOFF OPEN, with setup 1.427 ns short and 18
  SRAM pins over their slew or capacitance limits. R16's database is not
  tagged as a release.
