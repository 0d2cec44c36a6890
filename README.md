# Dornie-TMX

Dornie-TMX is the per-site trigger matrix of the tester backplane chip, one flat
level `dornie_tmx` in IHP SG13G2 at 143 MHz. Twelve event ports take timed event
records, a 12-by-8 crossbar routes them by input mask and code match, and eight
outputs schedule their triggers in calendar queues, each on its own 256x64 SRAM,
and fire them at their exact cycle and fine step. Two 256x64 history banks log
the fired triggers for software over APB. The block also carries the pattern
sequencer's 144-bit vector bus from north to south through two register stages,
and runs a March C- memory BIST over its ten macros.

The design is **not signed off**. The release run, R4, is `make signoff` from
a clean checkout of commit 09f84fd. It stopped twice in its ECO stage, and the
sign-off target now leaves that stage out; R4 was resumed from its routed
database at commit 7f589de (runs/, R4). Its sign-off ends SIGNOFF FAIL: 26
groups pass, slack and electrical are open on their pending rows, and clocks
and record fail only on the pending list and runs/signoff.csv left from R3
(the clock checks themselves pass). Setup misses by 1.554 ns at slow, hold by
0.103 and 0.188 ns, and 112 pins break their slew limit. Every own check
passes, current density among them. Figures below name the run that made them.

![dornie_tmx final layout of run R4](runs/layout_final.png)

The picture shows the final database of R4 (grey: cells; blue outlines: the
eight calendars in four facing pairs in the east column and the two history
banks on the south edge; pink and blue stripes: TopMetal1 straps; red marks:
the ten TopMetal2 supply taps). It is drawn by the layout picture scripts
(`make picture`).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `+test=workload` | 2000 triggers per 1000 cycles | 2000 | `signoff --only bench`, f8ad38f |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, f8ad38f |
| coverage, lines and branches | 90% | 100% and 100% (654 lines, 239 branches), 9 of 341 points excluded with reasons | `signoff --only coverage`, f8ad38f |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants`, f8ad38f |
| cells | the specification's ceiling of 64,000 (twice the first estimate) | 67,772 standard cells after scan replacement; the size check passes (R3) | synthesis, R4 |
| die | at most 4,574,700 um2 | 2619.54 x 1746.36 um, 4,574,660 um2 | R3 sign-off (the floorplan is unchanged since) |
| utilization at floorplan | 52% | 51.8% | P11 |
| setup WNS, slow corner, placed | no worse than -0.35 ns | -0.119 ns | P11 |
| after the clock tree, flow's view | | setup -0.249 ns at slow; hold -0.073 ns slow, -0.076 ns fast after 3,292 hold buffers (R3: 4,365) | R4 |
| `clk` arrival at the registers, after the tree | skew 0.3 ns aimed at, port registers within 0.5 ns of the mean | 3.52 to 3.88 ns at slow (0.36 ns), 1.74 to 2.16 ns at fast (0.42 ns); port registers within 0.155 and 0.200 ns | R4, `cts_branches.txt` |
| global route overflow | none | 0 (R3: 99) | R4 |
| detailed route | no violations | 0 violations and 0 antenna nets after 3 antenna rounds, 38 min | R4 |
| routed timing before the ECO, flow's extraction | | setup -1.059 ns at slow, hold -0.090 ns slow and -0.211 ns fast (R3: -1.045, -0.580, -0.564) | R4 |
| electrical limits, sign-off | Liberty's slew, capacitance and fanout | 112 slew, 73 capacitance and 2 fanout misses at slow (R3: 169, 86, 2) | R4, same run |
| ECO stage | | left out of `make signoff`: its incremental route sent changed nets round its congestion (setup -13.2 ns after it) | R4 resumed at 9a49d64 |
| routed timing, sign-off | setup and hold met in every mode and corner | setup -1.554 ns at slow (`func`, `mbist`, 479 endpoints); hold -0.103 ns at slow, -0.188 ns at fast (R3: -1.507, -0.695, -0.517) | R4, `signoff --only slack,clocks,electrical` at 7f589de |
| clocks, sign-off | port registers within 0.5 ns of the mean; clock slew at typical at most 150 ps | port skew 0.397 ns at slow, 0.330 typical, 0.284 fast; clock skew 0.696 ns, insertion 3.41 ns at slow; clock slew 146 ps (R3: 1.189 ns, 2.73 ns, 151.3 ps) | R4, same run |
| static IR drop per rail at peak | 1.6% of 1.20 V (19.2 mV) | VDD 9.72 mV (0.81%) at (1807.9, 718.2 um), VSS 9.42 mV (0.79%) at (1812.0, 865.6 um); sign-off `ir` passes | R4, `make ir-report` |
| supply current density | under 60% of the LEF DC limit at 1.25 times peak | worst 71.9% of the allowed density, bank 1's Metal4 VDD stripe under the south 3W/4 tap; the widened Metal5 strap there 44.9% (R3: 104.5%) | R4, `make em-check` |
| scan shift, reset, BIST on the final netlist | pass | 18 of 18 chains; reset-x pass on RTL and netlist; BIST pass, and the planted stuck cell in calendar 5 caught (fail mask 0000100000) | R4, `make scan-sim reset-sim bist-sim` |
| clock trunks, root through second level | at least twice minimum width | 9 of 9 trunk nets pass | R4, `make check-trunk` |
| clock arrivals, final database, no derates | measured per branch | registers and SRAMs 2.86 to 3.91 ns at slow (mean 3.41), 1.23 to 1.76 ns at fast; port registers at most 0.398 ns from the mean | R4, `make clock-report` |
| utilization, routed | measured | 64.7% of the core with macros, 55.3% less the macros | R4, `make clock-report` |
| pin order, floorplan rules | pass | pin order unchanged; floorplan 46 of 46 (halo cells skipped on the unlegalized placement) | R4, `make pin-order-check check-floorplan` |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 groups pass; slack and electrical open; clocks and record fail on the pending list and runs/signoff.csv left from R3 | R4, `make signoff` |

## Release 1.0

Release 1.0 is not made. Its run, R4, is `make signoff` from a clean checkout
of commit 09f84fd with an empty build folder. Every stage through the detailed
route ran once, unresumed, at 12 threads, and repeated the trial figures of P13
exactly. The ECO stage then stopped twice, and a third attempt finished but
made timing worse (runs/, R4):

- The resizer's antenna repair marked its guides congested after the ECO's
  congested incremental route, and the detailed route refused them (DRT-0352).
  The antenna rounds now place diodes by odb and route them through the
  incremental route (1188c7f).
- The router took the wire off a pin of two clock trunk nets without counting
  an open, so extraction left them without parasitics. Every trunk net is now
  routed whole before each detailed route of the ECO, and the stage stops on a
  loaded net without parasitics (9a49d64).
- The ECO's incremental route sent the nets that it changed round its
  congestion (0.48 pF where the routed block had 0.07 pF), and its extraction
  read setup -13.2 ns. `make signoff` now leaves the ECO stage out
  (`ECO_STAGE=0`, 7f589de), and R4 was resumed from its routed database at
  that commit. Its sign-off runs on the routed block as routed.

Clean runs of ea4c932 (R5) and 1188c7f (R6) were started and stopped, since
each would have reached the same routed database and the same stop in the ECO.
No clean, unresumed run of the current commit has been made, and
`signoff run --release` has not been run.

Closed since R3, on R4's database:

- Global route without overflow (0, from 99), in 2 minutes.
- Clocks: the tree's gates at their branch heads, every tree net balanced by
  delay padding, the SRAM clocks 0.5 ns ahead, and the tree stage stopping on
  port registers beyond 0.5 ns. The sign-off's clock checks pass (port skew
  0.397 ns at slow, clock slew 146 ps at typical).
- Current density: the Metal5 SRAM straps widened under the taps; worst 71.9%
  of the allowed density at 1.25 times peak (R3: 104.5%).
- The calendar input pins' drivers at their pins (R3's 1.919 ns `A_DIN[35]`).

Improved but open: hold at sign-off from -0.695 to -0.103 ns at slow and from
-0.517 to -0.188 ns at fast, with hold buffers after the tree down from 4,365
to 3,292.
- The thread count pinned, the hand-off checks (`make handoff-check`,
  `make port-clock`), and the per-layer IR and EM reports.

Open, each with its row in signoff/pending:

- Slack (`dornie_tmx:slack:*`): setup -1.554 ns at slow, on weak gates that
  drive long wires across the channels' mouths; hold -0.103 and -0.188 ns on
  scan hops into output 4's read registers. The ECO stage that would repair
  them is out of the run.
- Electrical (`dornie_tmx:electrical:*`): 112 slew, 73 capacitance and 2 fanout
  misses at slow, for the same reason.
- The clock tree's insertion is 3.4 ns at slow against the 2 ns aimed at, and
  its skew 0.70 ns in the sign-off's measure against 0.3.
- runs/signoff.csv holds R3's figures, so the record check fails; no
  `signoff run --record` and no `signoff run --release` has been run on R4.
  R4's own sign-off read the pending list of its start commit, whose clocks row
  no longer has anything under it (removed since).

## Size

The plan estimated about 32,000 instances, 10,588 flip-flops and about 22,000
other cells. Synthesis gives 67,772 standard cells after scan replacement
(13,611 flip-flops), about 68,000 instances. The flip-flops were close to the
estimate, and the other cells were undercounted: the judge arithmetic of each
port (about 2,000 cells a port), the 48-bit 12-to-1 select of each crossbar
column, the register file's read path and the BIST's compare registers were
not counted (doc/spec.rst, section Sizes, gives the table by unit, made by
`scripts/unit_cells.py`). The specification's `cells` setting of 64,000 is a
ceiling at twice the first estimate. The netlist is 6% over it, and the
sign-off's size check, which allows 1.5 times the setting, passes.

## RTL freeze

The RTL is frozen at commit 72ba9d9. From there an RTL change needs a reason
from a report, a review or a failing test. One change has been made: the
port's 32-bit deskew add became a unit of its own (`tmx_adder`, commit e829860),
since the area mapping left it a ripple chain inside the port, P10's worst placed
path at -0.439 ns (runs/, R1). It changes no function; bench, coverage and
mutants pass on it.

At 52% utilization the synthesized area (1,357,235 um2 of standard cells and
931,805 um2 of SRAM) gives a die of 2619.54 x 1746.36 um with a core of
2584.80 x 1708.56 um. The specification holds the die to that outline.

## Running

The tools needed are the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3
and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform in
`$FLOW_HOME`. Every OpenROAD stage runs on 12 threads, set in the Makefile, so
that a rebuild gives the same database.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on the stitched database, and the floorplan and scan check |
| `make place` | the flow through detailed placement with the placed timing reports |
| `make signoff` | the flow to GDS and the hand-off views, the whole sign-off, and the project's own checks (the ECO stage runs only with `ECO_STAGE=1`) |
| `make handoff` | LEF, Liberty and SPEF at three corners, netlist, GDS and the SDC of each mode, in build/flow/handoff/ |
| `make handoff-check` | loads the hand-off views in OpenROAD: the block's netlist with its parasitics and `func` constraints, and a top that holds the block from its LEF and Liberty |
| `make bench-depths` | the workload at `STAGE_DEPTH` 1, 2 and 3 |

The own checks that `make signoff` runs after the sign-off cover what the
sign-off does not measure: scan shift through every chain (`scan-sim`), the
four-state reset simulation (`reset-sim`), memory BIST on the final netlist with
a planted stuck cell (`bist-sim`), current density (`em-check`), the worst drop
node of each rail (`ir-report`), clock trunk width (`check-trunk`), skew,
insertion and utilization (`clock-report`), the clock at the port registers
(`port-clock`), the pin order (`pin-order-check`), the floorplan rules
(`check-floorplan`) and the hand-off views (`handoff-check`).

`make signoff` sets `ROUTE_WITH_OVERFLOW=1`, so that a dirty route would stand
in the reports and in the sign-off's checks rather than stop the flow. The
routes' reports say whether it came into play. `build/` holds every generated
file and is not committed. The pin order of every edge is committed in
handoff/pin_order.txt, generated by `make pin-order-update`.
