# Dornie-TMX

Dornie-TMX is the per-site trigger matrix of the tester backplane chip, one flat
level `dornie_tmx` in IHP SG13G2 at 143 MHz. Twelve event ports take timed event
records, a 12-by-8 crossbar routes them by input mask and code match, and eight
outputs schedule their triggers in calendar queues, each on its own 256x64 SRAM,
and fire them at their exact cycle and fine step. Two 256x64 history banks log
the fired triggers for software over APB. The block also carries the pattern
sequencer's 144-bit vector bus from north to south through two register stages,
and runs a March C- memory BIST over its ten macros.

![dornie_tmx final layout of run R3](runs/layout_final.png)

The picture shows the final database of R3, the third pass to layout (grey:
cells; blue outlines: the eight calendars in four facing pairs in the east
column and the two history banks on the south edge; pink and blue stripes:
TopMetal1 straps; red marks: the ten TopMetal2 supply taps). It is drawn by the
layout picture scripts in scripts/.

The design is **not signed off**. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named in the last column; runs/ gives each run's
commit and record. R3 is `make signoff` from a clean checkout of commit 108335c,
resumed at d08d49c (runs/, R3). CI (`make ci`) passed on a clean checkout of
commit 44bd9d6 with an empty HOME in 12 minutes; the commits after it change
only documents, records and signoff/pending.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `+test=workload` | 2000 triggers per 1000 cycles | 2000 | bench, `signoff --only bench` |
| throughput at `STAGE_DEPTH` 1, 2, 3 | 2000 each | 2000, 2000, 2000 | `make bench-depths` |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| coverage, lines and branches | 90% | 100% and 100%, 6 of 341 points excluded with reasons | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` (CI) |
| cells | about 32,000 | 67,772 standard cells after scan replacement, `STAGE_DEPTH` 1 | P11 |
| utilization at floorplan | 52% | 51.8% | P11 |
| die, 3:2 east-west | derived | 2619.54 x 1746.36 um (core 2584.80 x 1708.56) | P11 |
| setup WNS, slow corner, placed, `func` and `mbist` | no worse than -0.35 ns | -0.119 ns (TNS -0.369 ns) | P11 |
| after the clock tree, flow's repair view | | setup -0.295 ns at slow, hold +0.050 ns at fast after 3,878 hold buffers | P11 |
| global route overflow | none | 99 after 30 iterations, at the mouths of the calendar channels (R2: 741, R1: 32,044) | R3 |
| detailed route violations | none | 0 violations and 0 antenna nets after 5 passes and 3 antenna rounds (R2: 314 and 33) | R3 |
| routed timing, flow's own extraction | setup at slow, hold at slow and fast | setup -1.045 ns (TNS -23.6), hold -0.580 ns slow, -0.564 ns fast (R2: -4.640, -3.050, -2.005) | R3 |
| routed timing, sign-off | setup and hold met in every mode and corner | setup -1.507 ns at slow (`func`, `mbist`), hold -0.695 ns at slow, -0.517 ns at fast | R3, `signoff` |
| clock skew and insertion, routed | measured | `clk` 1.64 to 4.36 ns at slow (skew 2.73 ns), 0.73 to 1.89 ns at fast; `pclk` skew 0.044 ns | R3, `make clock-report` |
| utilization, routed | measured | 64.9% of the core with macros, 55.5% of the core less the macros | R3, `make clock-report` |
| clock trunks, root through second level | at least twice minimum width | 9 of 9 trunk nets pass, with pin access stubs within 2 um of a pin exempt (the check as revised at 44bd9d6; the run's own version failed 4 of 9 on such stubs) | R3, `make check-trunk` |
| scan shift through every chain, final netlist | pass | 18 of 18 chains | R3, `make scan-sim` |
| four-state reset simulation, RTL and final netlist | no control output unknown | pass, RTL and final netlist | R3, `make reset-sim` |
| memory BIST on the final netlist | pass, and a planted stuck cell caught | pass, fail mask 0000100000 for the stuck cell in calendar 5 | R3, `make bist-sim` |
| static IR drop per rail | 1.6% of 1.20 V (19.2 mV) | VDD 9.58 mV (0.80%) at (1812.2, 718.2 um), VSS 9.25 mV (0.77%) at (2108.4, 487.6 um); sign-off `ir` passes | R3, `make ir-report` |
| supply current density | under 60% of the LEF DC limit at 1.25 times peak | 104.5% of the allowed density on one Metal5 VDD strap segment beside the south 3W/4 tap (1.254 mA/um against 1.200); the next worst is Metal4 at 91.2%, every via array under 30% | R3, `make em-check` |
| whole sign-off | SIGNOFF PASS | R3, rerun on the same database with the renewed pending list and `--record`: SIGNOFF OPEN, every group passes but electrical, slack and clocks, which are on the pending list. R3's own `make signoff`: SIGNOFF FAIL, on four pending rows left from R1 and R2 for groups that now pass, and no runs/signoff.csv row | R3, `make signoff`, `signoff run --record` |

## RTL freeze

The RTL is frozen at commit 72ba9d9. From there an RTL change needs a reason
from a report, a review or a failing test. One change has been made: the
port's 32-bit deskew add became a unit of its own (`tmx_adder`, commit e829860),
since the area mapping left it a ripple chain inside the port, P10's worst placed
path at -0.439 ns (runs/, R1). It changes no function; bench, coverage and
mutants pass on it.

Synthesized cell area at the freeze: 1,355,589 um2 of standard cells (68,062
cells, 13,603 of them scan flops) and 931,805 um2 of SRAM; with the adder unit,
1,357,235 um2 and 67,772 cells. At 52% utilization the outline is a die of
2619.54 x 1746.36 um with a core of 2584.80 x 1708.56 um.

## What is closed and what is open

Closed:

- The specification, the ports and registers, the power grid derivation, the
  design review with its review rounds (the architecture, the trial-run
  changes and the floorplan after R1), and the test plan, in doc/.
- The reference model (model/) and its directed cases (tests/cases/).
- The full RTL at `STAGE_DEPTH` 1, frozen, with one reasoned change since.
- The self-checking testbench (tb/): twelve runs, coverage 100% of lines and
  branches with reasoned exclusions, mutants above their bars.
- Constraints for `func`, `scan_shift` and `mbist` (constraints/), and the flow
  from synthesis through scan replacement, floorplan, macros, pins, power grid,
  placement, scan stitching (18 chains), clock tree, global and detailed routing,
  metal and Activ fill and GDS (flow/, driven by the Makefile).
- A floorplan whose nets need not cross a macro (P11): calendars in facing
  pairs, history banks on the south edge, and placement rules that keep each
  net within one calendar channel or west of the column. Placed WNS -0.119 ns
  (target -0.35 ns), reset recovery +3.07 ns.
- One `make signoff` from a clean checkout reaches the whole sign-off (R3, at
  commit 108335c, resumed at d08d49c): a clean detailed route (0 violations,
  0 antenna nets), and a sign-off in which routing, DRC, LVS and antenna pass
  every check, as do equivalence, gate-level simulation, crossings, grid, IR
  and power. Scan shift, the four-state
  reset and BIST simulations and the pin order pass in the run, and the trunk
  width check, as revised at 44bd9d6 to exempt pin access within 2 um of a
  pin, passes on its final database.
- An ECO stage on the routed block (flow/eco.tcl), run on a copy of R3's routed
  database but not yet in a whole run.

Open:

- Timing: R3's sign-off misses setup by 1.507 ns at slow (calendar 4's
  `A_DIN[35]`) and hold by 0.695 ns at slow and 0.517 ns at fast, from 2.7 ns
  of clock skew between the calendar channels' gated branches and the rest of
  the tree. The ECO stage took the flow's routed figures from -1.045 to -0.779 ns
  setup and -0.580 to +0.060 ns hold at slow (-0.049 ns at fast), on a copy of
  R3's routed database; the sign-off has not been run on that database.
- Clocks: port skew 1.189 ns at slow against 0.5, and one clock pin at 151.3 ps
  against 150 at typical (R3).
- Electrical limits: 169 pins over their slew limit at slow, 86 over their
  capacitance limit and two buffers at a fanout of 26, on long nets after
  routing; the flow has no electrical repair after the tree (R3).
- Routability margin: the global route leaves 99 overflow at the channels'
  mouths (the detailed route clears it). 150 um channels route with none, at
  48% utilization against the specification's 52% (probe P12, runs/).
- Current density: one Metal5 strap segment of VDD beside the south 3W/4 tap,
  over history bank 1, is at 104.5% of the allowed density (R3, `make
  em-check`).
- signoff/pending lists every sign-off failure of R3 with its figure and cause.
- The design is not signed off.

The locked limits state a planned size of `cells = 64000`, twice the
requirements' "about 32,000 standard-cell instances", so the size check (1.5
times the planned size) cannot flag a netlist up to 96,000 cells. Nothing fails
under it, so it has no pending row.

## Running

The tools needed are the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3
and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in
`$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on the stitched database, and the floorplan and scan check |
| `make place` | the flow through detailed placement with the placed timing reports |
| `make signoff` | the flow to GDS and the hand-off views, the whole sign-off, and the project's own checks (scan shift, four-state reset and BIST simulations on the final netlist, EM current density, clock trunk width, utilization, skew and insertion delay, pin order, floorplan) |
| `make handoff` | LEF, Liberty and SPEF at three corners, netlist, GDS and the SDC of each mode, in build/flow/handoff/ |
| `make bench-depths` | the workload at `STAGE_DEPTH` 1, 2 and 3 |

`make signoff` reaches a verdict however dirty the layout: it sets
`ROUTE_WITH_OVERFLOW=1`, so that overflow and router violations stand in the
reports and in the sign-off's checks rather than stop the flow, leaves out the
repair and the antenna repair on the global route (`GROUTE_REPAIR=0`,
`GROUTE_ANTENNA=0`), and bounds the detailed router to 16 passes. The ECO stage
(`make eco`, flow/eco.tcl) runs between the detailed route and the final stage;
it came in after R3 and has run on a copy of R3's routed database only. `build/` holds every generated file and is not committed.
The pin order of every edge is committed in handoff/pin_order.txt, generated by
`make pin-order-update`.
