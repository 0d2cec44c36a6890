# Dornie-TMX

Dornie-TMX is the per-site trigger matrix of the tester backplane chip, one flat
level `dornie_tmx` in IHP SG13G2 at 143 MHz. Twelve event ports take timed event
records, a 12-by-8 crossbar routes them by input mask and code match, and eight
outputs schedule their triggers in calendar queues, each on its own 256x64 SRAM,
and fire them at their exact cycle and fine step. Two 256x64 history banks log
the fired triggers for software over APB. The block also carries the pattern
sequencer's 144-bit vector bus from north to south through two register stages,
and runs a March C- memory BIST over its ten macros.

## State

The block is signed off at commit c57c32b by run R16: `make -j3 signoff` from
a clean checkout with an empty build folder, at 12 threads, run once through
and not resumed, from 01:19 to 04:35. Its sign-off ends **SIGNOFF PASS
dornie_tmx: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record**, with no pending row. Every own check of the same run passes, and
make exited 0 (runs/, R16). Every figure in this README is R16's unless its
row names another run.

Commit e8d373b makes the end of the bench's `+test=mbist` stricter (BIST modes
of 1 to 4 cycles, each port taking its next record exactly in the first cycle
after the sweep); the RTL, constraints and flow are c57c32b's. Run R17 signed
it off: `make -j3 signoff` at e8d373b, in a build folder whose stages make had
built empty from ac46efb (the same flow files) at 12 threads. It ends
**SIGNOFF PASS dornie_tmx: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record**. The lock group had no locked limits beside that
clone; it passed on e8d373b in F2, which ran the function groups in the
working checkout. Every own check passes, make exited 0, and the run wrote
`runs/signoff.csv` and the layout picture byte for byte as R16 did, so R16's
figures are R17's too (runs/, R17). Later commits change documents and run
records only.

- Timing: setup +0.005 ns at slow (column 6's `after_last[0]` to
  `out_rec[9]`, in `func` and `mbist`), hold +0.034 ns at fast.
- Clocks: port registers within 0.304 ns of the mean arrival (limit 0.5),
  clock-pin slew 144.0 ps at typical (limit 150), clock skew 0.863 ns and
  mean insertion 3.613 ns at slow.
- Layout: DRC (3 of 3, 4,193 s), LVS, antennas and routing pass. The global
  route ends with no overflow, and the detailed route and both ECO rounds
  with 0 router violations.
- Power 177.0 mW at the peak workload. Static drop at peak: VDD 9.16 mV
  (0.76%), VSS 8.81 mV. Current density at worst 70.3% of the budget.

Open:

- The clock tree's mean insertion (3.613 ns) and skew (0.863 ns) at slow are
  over the 2 ns and 0.3 ns aimed at. The sign-off's clock checks pass, and the
  port budgets count from the mean arrival. The leaves of gated trees over
  scattered registers are mended in the ECO stage's second round (a `buf_8`
  beside their far registers), while their cause in the tree stage, whose
  leaf level spans such registers, is not fixed.
- The margins are thin: 5 ps of setup at slow and 34 ps of hold at fast.
- The placed design reads setup -0.455 ns at slow (`u_history.pointer[0]` to
  `u_history.record[35]`), over the placement target of -0.35 ns.
- The final stage's own report (`final_timing.txt`) reads setup -0.145 ns at
  slow and hold -0.081 ns at fast on port paths, where the sign-off reads +0.005 and
  +0.034 ns. Its constraints, whose port budgets take the registers' mean
  arrival when they are read, are read before its parasitics. Why it differs
  there from the ECO stage's own extraction is not read.
- The route stages read `ROUTE_WITH_OVERFLOW`, which `make signoff` sets, so
  it is in their keys. Any other target that needs the final database (`make
  picture`, `make handoff`, a single own check) must be given
  `ROUTE_WITH_OVERFLOW=1` in a folder that `make signoff` built, or it routes
  again from the global route.
- A second make in a folder that `make signoff` built remakes the slow
  hand-off views and what reads them (`sdc_func`, `clock_slow`,
  `port_clock_slow`), though their keys are unchanged. The slow Liberty and
  SPEF are two targets of one pattern rule, and the own checks ask for both:
  make's debug output (trial T32) shows the Liberty left as up to date after
  the key's recipe ran, and then the SPEF remade against the same key,
  which it reports as older. In R16's folder the fast and typical views were
  left alone; in R17, where `make signoff` followed a make of `handoff`, all
  three views and the mode constraints were written again, with the same
  figures. The rule is not changed yet.
- Mutants: 2 of 30 in the whole draw and 2 of 20 in control logic survive,
  inside the sign-off's limits: calendar 7's address bit 3 inverted at the
  macro pin, an output's `transport_valid` without its reset (outputs 3 and
  4) and the timebase's `macros_taken_last` without its reset.
- Release 1.0 (tag `v1.0`, commit 65c660c, run R10) is the last tagged
  release and is not signed off (see below). R16's database is not tagged.

No ECO script or metal patch lies outside the flow: both ECO rounds run
inside `make signoff`, and R16 used them (round 2 moved 14 clock pins to 11
leaf buffers).

![dornie_tmx final layout of run R16](runs/layout_final.png)

The picture shows R16's final database (grey: cells; blue outlines: the eight
calendars in four facing pairs in the east column and the two history banks on
the south edge; pink and blue stripes: TopMetal1 straps; red marks: the ten
TopMetal2 supply taps). It is drawn by the layout picture scripts (`make
picture ROUTE_WITH_OVERFLOW=1`).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `+test=workload` | 2000 triggers per 1000 cycles | 2000 | R16 sign-off, `bench` |
| bench runs | all pass | 16 of 16 | R16 sign-off, `bench` |
| coverage, lines and branches | 90% | 100% and 100% (647 lines, 237 branches), 9 of 338 points left out with reasons | R16 sign-off, `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (3 more proved equivalent) | R16 sign-off, `mutants` |
| cells | the specification's ceiling of 64,000 (twice the first estimate) | 79,714 synthesized, 77,583 after scan replacement; the size check (96,000) passes | R16 |
| die | at most 4,574,700 um2 | 2619.54 x 1746.36 um, 4,574,660 um2 | R16 |
| utilization at floorplan | 52% | 53.6% (the outline is frozen) | R16 |
| setup WNS, slow corner, placed | no worse than -0.35 ns | -0.455 ns (TNS -4.02), `u_history.record` | R16's placement, `make place` targets on its folder |
| after the clock tree, flow's view | | setup -0.114 ns at slow; hold -0.119 ns slow, -0.034 ns fast, before 2,942 hold buffers | R16, `cts_timing.txt` |
| `clk` arrival at the registers, after the tree | skew 0.3 ns aimed at, port registers within 0.5 ns of the mean | 3.235 to 3.646 ns at slow (mean 3.448), port registers at most 0.202 ns from the mean | R16, `cts_branches_balanced.txt` |
| global route overflow | none | 0 | R16 |
| timing at the global route | | setup -0.457 ns at slow (TNS -30.4), hold -0.003 ns slow, +0.013 ns fast | R16, `groute_timing.txt` |
| detailed route | no violations | 0 violations, 1 antenna net, cleared by the ECO stage | R16 |
| ECO round 1, its extraction | | before: setup -1.412 ns (TNS -57.3); after: -0.122 ns, hold +0.155 slow, +0.047 fast; 5 clock gates moved, 287 weak drivers buffered, 71 SRAM outputs buffered, 2,866 nets rerouted, 0 router violations | R16, `eco.txt` |
| ECO round 2, its extraction | | setup +0.005 ns, hold +0.170 slow, +0.034 fast; 14 clock pins to 11 leaf buffers, 8 cells sized, 225 nets rerouted, 0 router violations, 0 antenna nets | R16, `eco_extracted.txt` |
| routed timing, sign-off | setup and hold met in every mode and corner | setup +0.005 ns at slow, +1.320 typical, +1.917 fast; hold +0.170 slow, +0.104 typical, +0.034 fast; 63 of 63 items | R16 sign-off, `slack` |
| electrical limits, sign-off | Liberty's slew, capacitance and fanout | 28 of 28 items pass | R16 sign-off |
| clocks, sign-off | port registers within 0.5 ns of the mean; clock slew at typical at most 150 ps | pass, 24 of 24: port skew 0.304 ns, clock slew 144.0 ps; clock skew 0.863 ns | R16 sign-off |
| static IR drop per rail at peak | 1.6% of 1.20 V (19.2 mV) | VDD 9.16 mV (0.76%), VSS 8.81 mV (0.73%); at 1.25 times peak VDD drops 11.45 mV, which leaves 12.55 mV of the 2% to the chip grid | R16, `make ir-report` |
| supply current density | under 60% of the LEF DC limit at 1.25 times peak | worst 70.3% of the allowed density, a Metal4 VDD segment at (1956.9, 38.5 um) beside the south tap at x 1954.7; Metal5 43.8%, TopMetal1 51.8% | R16, `make em-check` |
| scan shift, reset, BIST on the final netlist | pass | 18 of 18 chains (longest 797 flops); reset-x pass on RTL and netlist; BIST pass in 5,131 cycles, and the planted stuck cell in calendar 5 caught (fail mask 0000100000) | R16, `make scan-sim reset-sim bist-sim` |
| clock trunks, root through second level | at least twice minimum width | 8 of 8 trunk nets pass | R16, `make check-trunk` |
| clock arrivals, final database, no derates | measured per branch | `clk` 3.176 to 4.039 ns at slow (mean 3.613); `pclk` 0.837 to 0.850 ns | R16, `make clock-report` |
| utilization, routed | measured | 67.3% of the core with macros, 58.5% less the macros | R16, `make clock-report` |
| pin order, floorplan rules | pass | pin order unchanged; floorplan 46 of 46 (halo cells skipped on the unlegalized placement) | R16, `make pin-order-check check-floorplan` |
| hand-off views | load in OpenROAD as the block and as a macro under a top | pass: the abstract, the model and the netlist agree on every pin; all 1,136 pins reached from outside (3,522 access points) | R16, `make handoff-check` |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 groups pass, no pending row | R16, the sign-off inside `make signoff` |
| whole sign-off, release 1.0 | SIGNOFF PASS | SIGNOFF OPEN: 27 groups pass; slack and electrical open on their pending rows | R10, the sign-off inside `make signoff` |
| release bars, release 1.0 | SIGNOFF PASS with `--release` | SIGNOFF FAIL: 28 groups pass; slack and electrical fail, as open items do under the release bars | R10's database, `make release-check` |

## Release 1.0

Release 1.0 is commit 65c660c (tag `v1.0`) and the database that R10 built
from it: `make signoff` from a clean checkout with an empty build folder, at
12 threads, not resumed (runs/, R10). It left the ECO stage out and is not
signed off. Its sign-off ends SIGNOFF OPEN, with setup 1.427 ns short at slow
(344 endpoints, the worst `u_history.pointer[0]` to `u_history.record[38]`),
hold 0.012 ns short at slow and 0.069 ns at fast, and 9 slew and 9
capacitance misses on SRAM pins. The release bars fail on the same two
groups. Every own check of that run passes. The runs after it, and why each
change was made, are recorded in runs/ (R11 to R16).

## Size

The plan estimated about 32,000 instances, 10,588 flip-flops and about 22,000
other cells. Synthesis gives 67,772 standard cells after scan replacement
(13,611 flip-flops), about 68,000 instances. The flip-flops were close to the
estimate, and the other cells were undercounted: the judge arithmetic of each
port (about 2,000 cells a port), the 48-bit 12-to-1 select of each crossbar
column, the register file's read path and the BIST's compare registers were
not counted (doc/spec.rst, section Sizes, gives the table by unit, made by
`scripts/unit_cells.py`). The specification's `cells` setting of 64,000 is a
ceiling at twice the first estimate. That netlist (R3 to R11) is 6% over it,
and the sign-off's size check, which allows 1.5 times the setting, passes.
With the judge arithmetic as units of their own each port maps to about 4,020
cells instead of 3,276: R16's synthesis gives 79,714 cells, 77,583 after scan
replacement (21% over the setting, below the check's 96,000), and 1,436,976
um2, 53.6% of the frozen core.

## RTL freeze

The RTL is frozen at commit 72ba9d9. From there an RTL change needs a reason
from a report, a review or a failing test. Two changes have been made, both
for the same cause, and neither changes a function:

- the port's 32-bit deskew add became a unit of its own (`tmx_adder`, commit
  e829860), since the area mapping left it a ripple chain inside the port,
  P10's worst placed path at -0.439 ns (runs/, R1); bench, coverage and
  mutants pass on it;
- the judge's subtractions and comparisons became units of their own
  (`tmx_add_sub`, `tmx_less`, `tmx_expiry`, commit 253aed4), since they were
  the worst paths at sign-off in trial T27 (runs/, R13). `scripts/port_equiv.sh
  a509223` proves the port equivalent to the one before (Yosys's equivalence
  passes; it fails on a port that reads 15 bits of `DEAD`), and lock, design
  and bench pass on it, and so do coverage and mutants in R16's sign-off.

At 52% utilization the synthesized area of the frozen RTL (1,357,235 um2 of
standard cells and 931,805 um2 of SRAM) gave a die of 2619.54 x 1746.36 um
with a core of 2584.80 x 1708.56 um. The specification holds the die to that
outline, and the floorplan draws it whatever the netlist's area (53.6% with
R16's netlist).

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
| `make signoff` | the flow to GDS and the hand-off views, the whole sign-off with `--record` (it writes runs/signoff.csv), and the project's own checks; a stage runs again when its files, its settings (every environment variable its scripts read, listed in build/flow/KEY.settings) or the tools change, so a setting below rebuilds from the stage that reads it; the ECO stage runs unless `ECO_STAGE=0`, which builds release 1.0's database; `ECO_USEFUL_SKEW=0` leaves its clock-gate moves out and `ECO_ISOLATE_EXTRACTED=0` its weak drivers from the extraction; `ECO_CLOCK_SLEW` (0.17 ns at slow) sets where its second round buffers a clock leaf; `CLOCK_TRUNK=0` builds the tree builder's H-tree in place of the floorplan trunk |
| `make release-check` | the sign-off with the release bars (`--release`) on the database that `make signoff` built, in build/signoff/release; it builds nothing; run it after that sign-off, since two side by side need more memory than 47 GB leaves with anything else running |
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
