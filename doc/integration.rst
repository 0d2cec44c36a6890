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

The block is not signed off. Every measured figure in these notes comes from
run R10 and is marked with it. R10 is ``make signoff`` from a clean checkout of
commit 65c660c (release 1.0) with an empty build folder, at 12 threads, run
once through and not resumed. Its sign-off, its own checks and its hand-off
views are all on its final database, which is byte for byte that of the
earlier runs R7 and R9 of the same flow.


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
1,136 pins from outside the outline, with 3,522 access points (``make
handoff-check``, R10).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst port path, slow
     - block, R10
     - model in a top, R10
     - endpoint
   * - setup from the inputs
     - -0.30 ns
     - -0.13 ns
     - ``ev_valid[0]``, port 0's input clock gate
   * - hold from the inputs
     - -0.01 ns
     - +0.23 ns
     - ``scan_in_17``, the first flop of chain 17
   * - setup to the outputs
     - +1.61 ns
     - +1.31 ns
     - ``ev_ready[2]``
   * - hold to the outputs
     - +0.39 ns
     - +0.01 ns
     - ``vec_out[105]``

The model is optimistic at the inputs, by 0.17 ns for setup and 0.24 ns for
hold, and pessimistic at the outputs, by 0.30 ns for setup and 0.38 ns for
hold. Note that the model meets hold at ``scan_in_17``, which the block itself
misses, so a chip analysis with the model will not show that miss.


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
R10's final database and its hand-off parasitics). The mean of all registers of
``clk`` is 3.412 ns at the slow corner and 1.467 ns at the fast one, and of
``pclk`` 0.878 ns and 0.372 ns. The timing models hold these arrivals in their
arcs.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - port registers
     - clock
     - slow, min / mean / max (ns), R10
     - fast, min / mean / max (ns), R10
   * - event inputs, with the ports' clock gates
     - ``clk``
     - 2.609 / 3.354 / 3.537
     - 1.119 / 1.441 / 1.524
   * - ``ev_ready``
     - ``clk``
     - 3.393 / 3.425 / 3.537
     - 1.453 / 1.473 / 1.524
   * - trigger outputs
     - ``clk``
     - 3.389 / 3.619 / 3.842
     - 1.450 / 1.617 / 1.774
   * - ``vec_in``
     - ``clk``
     - 3.419 / 3.428 / 3.452
     - 1.472 / 1.491 / 1.501
   * - ``vec_out``
     - ``clk``
     - 3.400 / 3.409 / 3.423
     - 1.455 / 1.462 / 1.476
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 3.399 / 3.412 / 3.424
     - 1.466 / 1.470 / 1.474
   * - scan inputs of the ``clk`` chains
     - ``clk``
     - 3.282 / 3.396 / 3.675
     - 1.407 / 1.458 / 1.523
   * - scan outputs of the ``clk`` chains
     - ``clk``
     - 3.274 / 3.402 / 3.666
     - 1.402 / 1.466 / 1.612
   * - APB inputs, with the bridge's clock gate
     - ``pclk``
     - 0.357 / 0.876 / 0.907
     - 0.147 / 0.369 / 0.382
   * - APB outputs
     - ``pclk``
     - 0.861 / 0.865 / 0.873
     - 0.363 / 0.367 / 0.376
   * - ``scan_in_5``, ``scan_out_5``
     - ``pclk``
     - 0.888, 0.871
     - 0.373, 0.374

The trigger output registers arrive up to 0.430 ns after the mean at the slow
corner and 0.306 ns at the fast one. The sign-off measures R10's port skew as
0.430 ns at slow, 0.357 ns at typical and 0.306 ns at fast, inside its 0.5 ns.
The earliest event input endpoints are the ports' input clock gates, 0.802 ns
before the mean at slow, whose enable is checked at the gate's own clock pin.

R10's worst port paths at the slow corner, in the block's own analysis and in the
timing model, are given in the table under Views (``make handoff-check``, R10).
Two of them miss in the block's own analysis: setup from the event inputs at
port 0's input clock gate, and hold in ``func`` from ``scan_in_17`` into the
first flop of chain 17. The outputs meet setup and hold.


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
     - length (flops), R10
     - ports
   * - 0 to 4, 6 to 17
     - ``clk``
     - 796 or 797
     - ``scan_in_N``, ``scan_out_N``
   * - 5
     - ``pclk``
     - 67
     - ``scan_in_5``, ``scan_out_5``

R10's final netlist holds 13,603 scan flops. A shift through every chain passes
in simulation on that netlist, every chain at its stitched length (``make
scan-sim``, R10). In ``func`` and ``mbist`` ``scan_en`` must be held low.

Memory BIST
-----------

The BIST runs March C- over all ten SRAMs, with a solid and a checkerboard
background, 5,120 operations.

1. Stop the event traffic.
2. Raise ``mbist_en`` and hold it high. It passes one synchronizer on ``clk``
   before the BIST mode rises.
3. ``mbist_done`` rises within 5,200 ``clk`` cycles of the BIST mode rising
   (36.4 us at 7.0 ns) and stays high. The clean run took 5,131 cycles in the
   simulation of R10's final netlist. A stuck cell planted in macro 5 raised
   ``mbist_fail`` from cycle 342 with that macro's mask bit, and ``mbist_done``
   still rose after 5,131 cycles (``make bist-sim``, R10).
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
     - at peak (mA), R10
     - at 1.25 times peak (mA), R10
   * - north W/6
     - VDD
     - 426.590, 1737.910
     - 27.04
     - 33.79
   * - north W/6
     - VSS
     - 446.590, 1737.910
     - 29.03
     - 36.29
   * - north W/2
     - VDD
     - 1299.770, 1737.910
     - 29.42
     - 36.77
   * - north W/2
     - VSS
     - 1319.770, 1737.910
     - 31.53
     - 39.41
   * - north 5W/6
     - VDD
     - 2172.950, 1737.910
     - 36.96
     - 46.21
   * - north 5W/6
     - VSS
     - 2192.950, 1737.910
     - 38.49
     - 48.12
   * - south W/4
     - VDD
     - 644.885, 8.450
     - 25.23
     - 31.54
   * - south W/4
     - VSS
     - 664.885, 8.450
     - 22.83
     - 28.53
   * - south 3W/4
     - VDD
     - 1954.655, 8.450
     - 33.51
     - 41.89
   * - south 3W/4
     - VSS
     - 1974.655, 8.450
     - 30.29
     - 37.87

The currents come from the sign-off's static analysis at the peak workload's
power, 182.6 mW, which is 152.2 mA a rail (``make signoff`` and ``make
em-check``, R10). The chip's feed to the busiest tap (north 5W/6 VSS) carries
48.12 mA at 1.25 times peak, so it needs at least 5.02 um of TopMetal2 to stay
under 60% of the LEF's DC limit (9.6 mA/um).

Inside the block every grid segment and via array stays under 60% of the DC
limit at 1.25 times peak. The table gives the worst of each layer as a share of
that 60% budget (``make em-check``, R10).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - layer
     - share, R10
     - worst segment or via array
   * - Metal1
     - 43.7%
     - VDD, (737.21, 22.68) um, 0.262 mA/um
   * - Via1 to Via4
     - 26.1%
     - VSS stack under the south W/4 tap, (664.585, 18.805) um, 0.0626 mA a cut
   * - Metal4
     - 72.1%
     - VDD stripe under the south 3W/4 tap, (1956.94, 38.54) to (1958.14,
       55.557) um, 0.866 mA/um
   * - Metal5
     - 45.0%
     - VDD strap over history bank 1 beside the south 3W/4 tap, (1948.11,
       40.46) um, 18 um wide, 0.540 mA/um
   * - TopVia1
     - 37.1%
     - VDD array under the south 3W/4 tap, 66 cuts, 0.311 mA a cut
   * - TopMetal1
     - 53.5%
     - VSS under the north 5W/6 tap, 4.811 mA/um
   * - TopVia2
     - 19.3%
     - VDD array of the north 5W/6 tap, 40 cuts, 1.155 mA a cut
   * - TopMetal2
     - 31.4%
     - VSS tap north 5W/6, 3.014 mA/um

The worst in the block is the Metal4 stripe at 72.1% of the budget, which is
43.3% of the DC limit.

The specification limits the static drop to 2% of 1.20 V (24.0 mV) per rail at
1.25 times peak. The block's drop and the chip grid's drop up to the taps add, so
the limit is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - rail
     - block, at peak, R10
     - block, at 1.25 times peak, R10
     - left to the chip grid, R10
     - worst node, R10
   * - VDD
     - 9.89 mV (0.82%)
     - 12.36 mV (1.03%)
     - 11.64 mV (0.97%)
     - (1800.00, 861.84) um, a filler on Metal1 west of calendar 4's
       south-west corner
   * - VSS
     - 9.58 mV (0.80%)
     - 11.97 mV (1.00%)
     - 12.03 mV (1.00%)
     - (1812.00, 865.62) um, a filler on Metal1 at the column's west edge
       beside calendar 4

The drops are read by ``make ir-report`` from R10's sign-off run, which fed the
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

The latest run is R14 (commit 801510d, ``make signoff`` from a clean checkout
carried on R13's build folder, with the ECO stage's second round on the
extraction). Its sign-off passes every timing item: setup +0.005 ns at slow,
hold +0.034 ns at fast, clock-pin slew 144.0 ps at typical, port registers at
most 0.304 ns from the mean arrival (3.613 ns at slow, 1.545 ns at fast), and
passes DRC, LVS, antennas, routing, electrical and IR (9.16 mV at peak); its
own checks, the hand-off check among them, pass. It failed only on a pending
row that no longer named a failure, since removed, so it is not a sign-off
either. The figures below this paragraph are R10's, the release's, and the
views of release 1.0 are R10's; views of R14's database are written by ``make
handoff`` on its build, and have not been published as a release.

The figures above come from R10, with the views written by ``make handoff`` on
its routed block. The release database has no ECO: at release 1.0 ``make
signoff`` left the ECO stage out, since its incremental route on the routed
block detoured the nets that it changed and cost more setup than its repair
gained. The stage has been mended since and runs in ``make signoff`` after the
release; on R10's database it leaves setup at -0.630 ns and meets hold (T10,
not a release). With the ECO script of commit 7c1bf84, run R11 (``make
signoff`` from a clean checkout, not a release; its sign-off did not finish)
reads setup -0.389 ns at slow, hold met at every corner and no electrical miss
in the sign-off's timing groups. The ECO stage now also moves clock gates whose
registers launch setup misses nearer the clock root (useful skew): on R11's
routed database (trial T29, not a release) the sign-off's timing groups read
setup -0.190 ns, hold met and no electrical miss. The moved gates' registers
are clocked up to 0.81 ns early on purpose; port registers stay within 0.5 ns
of the mean arrival (0.465 ns in T29), which the port budgets count from.

R10's sign-off ends SIGNOFF OPEN with 27 groups passing, and the block is not
signed off. Slack and electrical are open on their pending rows. DRC, LVS,
antennas, routing, the power grid, the IR check and the clock checks pass. The
project's own checks in the same run pass: scan shift, the four-state reset
simulation on RTL and netlist, BIST, current density, clock trunk width, pin
order and the hand-off check. The floorplan and scan check passes 46 items and
skips one, the halo check by cell, because it reads the placement before
legalization, so the halo there rests on the cut rows alone.

These items are open:

- Setup misses by 1.427 ns at the slow corner in ``func`` and ``mbist`` (344
  endpoints), worst from ``u_history.pointer[0]`` to ``u_history.record[38]``.
  Among the misses are port paths from the event inputs, the worst 0.30 ns
  short from ``ev_valid[0]`` to port 0's input clock gate. The typical and fast
  corners meet setup.
- Hold misses by 0.012 ns at slow, 0.011 ns at typical and 0.069 ns at fast.
  At slow the one endpoint is the port path from ``scan_in_17`` into the first
  flop of chain 17, which the timing model does not show (see Views). At fast
  17 endpoints miss, the worst from output 5's ``insert_fine[1]`` to calendar
  5's ``A_DIN[24]``.
- 9 pins are over their slew limit and 9 over their capacitance limit at slow,
  all of them SRAM pins. The worst are calendar 5's ``A_BIST_MEN`` at 1.502 ns
  against 0.595 ns and calendar 6's ``A_DOUT[21]`` at 90.7 fF against 64 fF.
  Fanout is within its limit. Nothing repairs these pins after the detailed
  route while the ECO stage is out of the run.
- The clock tree's mean insertion is 3.41 ns at slow and its skew 0.814 ns (the
  sign-off's measure), against the 2 ns and 0.3 ns aimed at. The sign-off's
  clock checks pass, since every port register is within 0.5 ns of the mean,
  and the clock slew is 123 ps at typical. Port budgets count from the mean
  arrival, so the insertion costs no port time, but it costs power and on-chip
  variation.
