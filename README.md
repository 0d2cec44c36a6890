# Dornie-TMX

Dornie-TMX is the per-site trigger matrix of the tester backplane chip, one flat
level `dornie_tmx` in IHP SG13G2 at 143 MHz. Twelve event ports take timed event
records, a 12-by-8 crossbar routes them by input mask and code match, and eight
outputs schedule their triggers in calendar queues, each on its own 256x64 SRAM,
and fire them at their exact cycle and fine step. Two 256x64 history banks log
the fired triggers for software over APB. The block also carries the pattern
sequencer's 144-bit vector bus from north to south through two register stages,
and runs a March C- memory BIST over its ten macros.

R15, `make signoff` in a clean checkout of bd4d462 on a copy of R14's build
folder (the flow's stages up to date by their content keys, so only the
hand-off views and the sign-off ran again), ends **SIGNOFF PASS dornie_tmx:
29 passed; not applicable: frozen, rebuilt, levels, faults, record**, with no
pending row (DRC 3 of 3 in 9,005 s, slack 63 of 63, clocks 24 of 24). Every own
check of the same run passed, and `make signoff` exited 0. The figures are
R14's (commit 801510d; runs/, R14), which R15's sign-off repeats: setup +0.005
ns at slow, hold +0.034 ns at fast. Release 1.0 below is not this database.

Release 1.0 is commit 65c660c (tag `v1.0`),
built by run R10: `make signoff` from a clean checkout with an empty build
folder, at 12 threads, run once through to its own checks, not resumed
(runs/, R10). The sign-off ends SIGNOFF OPEN: 27 groups pass, and slack and
electrical fail on their pending rows. Setup misses by 1.427 ns at slow, hold
by 0.012 ns at slow and 0.069 ns at fast, and 9 SRAM pins break a slew limit
and 9 a capacitance limit. The release bars (`--release`) fail on the same
two groups. Every own check passes. Every figure below is R10's unless its
row names another run; R10 repeats R9 and R7 byte for byte.

Since release 1.0, `make signoff` runs the ECO stage on the routed
database. R11 is `make signoff` from a clean checkout of 7c1bf84 with that
stage (T21's script): its flow ran in one piece to the GDS and the hand-off
views, every stage up to the detailed route repeating R10's figures and the
ECO stage T21's. On its database the sign-off's timing groups, run with
`--only parasitics,slack,electrical,clocks` in a folder of their own, read
setup -0.389 ns at slow (27 endpoints, in `func` and `mbist`), hold met at
every corner (+0.021 ns at fast), no slew, capacitance or fanout miss, and
pass the clock checks (port skew 0.452 ns, clock skew 0.812 ns, insertion
3.41 ns, clock slew 123 ps): OPEN on slack alone. R11's own sign-off had
passed 26 groups, IR among them (VDD 9.91 mV), with slack OPEN, when it was
stopped unfinished at 20:57 as the working session's time ran out, before
DRC, record and the own checks: R11 has no verdict (runs/, R11).

Since R11 the ECO stage moves clock gates whose registers launch setup misses
up their own clock path (useful skew, `flow/useful_skew.tcl`) and buffers the
weak drivers that the extraction before its repair shows as well as those of
its estimate. On R11's routed database (trial T29, not a `make signoff` run)
the sign-off's timing groups then read setup -0.190 ns at slow on 14
endpoints (R11: -0.389 on 27) and hold met at every corner. With the floorplan
trunk (`CLOCK_TRUNK=1`, trial T27, on R11's placement through this ECO stage)
they read setup -0.144 ns on 10 endpoints, hold +0.002 ns at fast, electrical
28 of 28, and the clock checks pass with insertion 3.10 ns, clock skew 0.763
ns, port skew 0.286 ns and clock slew 143.5 ps (R11: 3.41, 0.812, 0.452 ns,
122.6 ps) (runs/, T27 to T29).

T27's misses are the ports' judge arithmetic: 32-bit subtractions and
comparisons that the area mapping left as ripple chains inside the port
(`last_time` to `last_expired` -0.144 ns, the accept and refuse gates'
enables -0.128 ns). Commit 253aed4 makes them units of their own
(`tmx_add_sub`, `tmx_less`, `tmx_expiry`), as the deskew add already was; the
port computes what it did before (`scripts/port_equiv.sh`, 1,314 of 1,314
equivalence cells proven against a509223), and on its own, without wires,
its worst arrival falls from 4.22 to 3.52 ns. The floorplan trunk is now the
default, the ECO stage repairs hold to 80 ps instead of 50 (T27 read +0.002
ns at fast), and the floorplan draws the frozen outline whatever the
netlist's area, since the larger ports would otherwise have grown the die past
the specification's limit (runs/, R13).

R13 is `make signoff` from a clean checkout of 3ad42c8 with all of this, at
12 threads, started at 03:58. Its flow ran in one piece to the GDS and the
hand-off views in 4 hours 25 minutes: global route with no overflow and setup
-0.457 ns there (R11: -1.706), detailed route and ECO stage with 0 router
violations and 0 antenna nets. Its sign-off, started at 08:23, had by 08:56
passed 18 groups, electrical (28 of 28) and bench among them, and reported
slack OPEN on its row: setup -0.122 ns at slow on 6 of 28,897 endpoints
(0.308 ns in all; `u_timebase.now[0]` to output 1's `trig_fine[2]`, and the
columns' `out_rec`), none of them in the judge, and hold met at every corner
(+0.047 ns at fast). It went on to pass IR and LVS and to fail the clock
group on clock-pin slew at typical (172.5 ps against 150, port 1's deskewed
leaf), and the working session ended while its DRC ran: R13 has no verdict
(runs/, R13).

R14 is `make signoff` from a clean checkout of 801510d, 12 threads, started at
10:09 with its build folder a copy of R13's flow folder, so that make, whose
stage keys hash each stage's inputs, ran from the ECO stage on; the ECO
stage's first round repeated R13's byte for byte. 801510d gives the ECO stage
a second round on the first round's extraction (`flow/eco_extracted.tcl`):
setup by sizing, hold, and a `buf_8` beside the far registers of each clock
leaf whose wire rounds their edge. R13's worst paths ran through drivers that
the first round had timed without wire (its own isolating `buf_4` on
`u_timebase.now[0]` drove 428 fF), and port 1's deskewed leaf drove five
registers up to 520 um apart (runs/, R14).

R14's sign-off ends `SIGNOFF FAIL dornie_tmx (not signed off): 28 passed;
failed: slack`, and its one failing item is the pending row, under which
nothing fails any more. Every timing item passes: setup +0.005 ns at slow
(column 6's `out_rec[9]`), hold +0.034 ns at fast, clock-pin slew 144.0 ps at
typical (R13: 172.5 ps, over the 150 ps limit), port registers at most 0.304
ns from the mean; DRC (3 of 3), LVS, antennas, routing, IR (9.16 mV, 0.76%),
electrical (28 of 28), bench, coverage and mutants pass. Every own check of
the same run passes: scan shift (18 chains), reset-x on RTL and netlist,
BIST with the planted fault caught, current density (worst 70.3% of the
allowed), clock trunks, clock and port-clock reports, pin order, floorplan
rules and the hand-off check. Commit bd4d462 removes signoff/pending, whose
slack row was its only row, and this commit records R14's figures in
runs/signoff.csv (written by the sign-off's `--record`). No `make signoff` of
a commit without the pending row has finished yet, so the design is not
signed off: R15, `make signoff` in a clean checkout of bd4d462 on a copy of
R14's build folder (only the sign-off and the hand-off views run again), was
still running when this commit was made.

![dornie_tmx final layout of run R14](runs/layout_final.png)

The picture shows R14's final database (grey: cells; blue outlines: the eight
calendars in four facing pairs in the east column and the two history banks on
the south edge; pink and blue stripes: TopMetal1 straps; red marks: the ten
TopMetal2 supply taps). It is drawn by the layout picture scripts (`make
picture`).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `+test=workload` | 2000 triggers per 1000 cycles | 2000 | R10 sign-off, `bench` |
| bench runs | all pass | 12 of 12 | R10 sign-off, `bench` |
| coverage, lines and branches | 90% | 100% and 100% (654 lines, 239 branches), 9 of 341 points excluded with reasons | R10 sign-off, `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | R10 sign-off, `mutants` |
| cells | the specification's ceiling of 64,000 (twice the first estimate) | 67,772 standard cells after scan replacement; the size check passes. With the judge units: 77,583 (the size check allows 96,000) | R10 synthesis and sign-off; R13 synthesis |
| die | at most 4,574,700 um2 | 2619.54 x 1746.36 um, 4,574,660 um2 | R10 sign-off |
| utilization at floorplan | 52% | 51.8% | P11 |
| setup WNS, slow corner, placed | no worse than -0.35 ns | -0.119 ns | P11 |
| after the clock tree, flow's view | | setup -0.249 ns at slow; hold -0.073 ns slow, -0.076 ns fast after 3,292 hold buffers (R3: 4,365) | R10, `cts_timing.txt` |
| `clk` arrival at the registers, after the tree | skew 0.3 ns aimed at, port registers within 0.5 ns of the mean | 3.17 to 3.55 ns at slow, port registers at most 0.185 ns from the mean | R10, `cts_branches_balanced.txt` |
| `clk` arrival with a floorplan trunk, trial | insertion about 2 ns and skew 0.3 ns aimed at | 3.115 to 3.453 ns at slow at the tree stage's end (mean 3.297; R10 and R11: 3.522 to 3.880, mean 3.690), port registers at most 0.110 ns from the mean, 2,571 hold buffers (R10: 3,292); setup -0.771 ns on a chain of 50 buffers that the stage's repair strung on one path (R10: -0.249); at the global route's end setup -1.002 ns (R10 and R11: -1.706), hold +0.105 ns slow and +0.044 fast, overflow 0; with the rebuffer chains taken out (T26) -0.378 ns after the tree and -0.909 ns at the global route's end; T26 routed through this commit's ECO stage (T27), sign-off's timing groups: setup -0.144 ns, hold +0.002 ns at fast, insertion 3.10 ns, clock skew 0.763 ns, port skew 0.286 ns, clock slew 143.5 ps | T24 and T26: the tree and global-route stages alone with `CLOCK_TRUNK=1` on R11's placement, 3 threads (runs/, T22 to T26); T27: T26 through the final stage, 3 to 10 threads (runs/, T27 to T29) |
| global route overflow | none | 0, and no congested cell after the repair's incremental route | R10 |
| repair on the global route, sign-off's capacitance factors | | before: setup -1.070 ns at slow, hold -0.384 ns slow and -0.394 ns fast; after: -0.784, +0.125, -0.009; after the incremental route and legalization: setup -1.706 ns (`u_history.record[38]`) | R10, `groute_repair.txt`, `groute_timing.txt` |
| detailed route | no violations | 0 violations and 0 antenna nets after 3 antenna rounds | R10 |
| routed timing, flow's extraction at the sign-off's factors | | setup -1.427 ns at slow (TNS -81.9), hold +0.062 ns slow and -0.069 ns fast | R10, `final_timing.txt` |
| ECO stage | | left out of R10's `make signoff` (release 1.0, `ECO_STAGE=0`). On the routed database of R7, R9 and R10 its repair reaches -0.439 ns on its estimates; with the incremental route's own guides its reroute read -13.725 ns (T3), -14.192 without its moves across the column's edge (T5) and -11.070 with the route's layer adjustments at 0 (T6), since nets that cross the mouth of channel 2 again were sent round the calendars; on the guides of the nets they came from, -3.265 ns (T7, through its own fanout buffers); with those buffers taken out, -0.630 ns, hold met and 0 router violations (T9) | trials T3 and T5 to T9 |
| sign-off with the ECO stage | setup and hold met; Liberty's limits | setup -0.630 ns at slow (`func`, `mbist`, 84 endpoints, TNS -10.5, calendar 6's BIST compare into `u_mbist.fail_mask[6]`); hold met at every corner (+0.034 ns); 1 slew miss (calendar 5's `A_BIST_MEN`, 0.858 ns) and 7 capacitance misses (SRAM `A_DOUT` pins, up to 79.8 fF); DRC, LVS, antennas, routing and every own check pass; `record` fails, since the run did not write runs/signoff.csv and its setup differs from R10's | T10: R10's build resumed at the ECO stage, 12 threads, `make signoff ECO_STAGE=1 SIGNOFF_FLAGS=` |
| ECO script of this commit, trial | setup and hold met; Liberty's limits | sign-off's timing groups: setup -0.190 ns at slow (`func`, `mbist`, 14 endpoints, 1.195 ns in all, output 2's `insert_cycle[0]` to calendar 2's `A_DIN[36]`, then the ports' judge arithmetic); hold met (+0.115 slow, +0.059 typical, +0.019 fast); electrical 28 of 28; clocks pass (port skew 0.465 ns, clock skew 1.150 ns, insertion 3.40 ns, clock slew 123.4 ps); 19 clock gates moved 0.12 to 0.81 ns earlier, 276 weak drivers buffered, 0 router violations. Useful skew alone (T28): -0.365 ns on 15 endpoints. Not in a `make signoff` run; without this commit's port-register limit on the skew step | T29 (T28): the ECO stage alone on R11's routed database, 7 threads, then the final stage and `signoff run --only parasitics,slack,electrical,clocks` (runs/, T27 to T29) |
| routed timing, sign-off | setup and hold met in every mode and corner | setup -1.427 ns at slow (`func`, `mbist`, 344 endpoints, TNS -81.6); hold -0.012 ns at slow, -0.011 ns typical, -0.069 ns fast (17 endpoints) | R10 sign-off |
| routed timing, limits and clocks, sign-off, with the ECO stage | setup and hold met; Liberty's limits; port registers within 0.5 ns | setup -0.389 ns at slow (`func`, `mbist`, 27 of 28,896 endpoints, 2.605 ns in all, `u_regfile.cfg_dead[1]` to `g_port[1].u_port.last_expired`); hold met at every corner (+0.021 ns fast, +0.082 typical, +0.160 slow); electrical 28 of 28 items pass; clocks pass: port skew 0.452 ns, clock skew 0.812 ns, insertion 3.41 ns at slow, clock slew 123 ps; parasitics pass | R11 (commit 7c1bf84), `signoff run --only parasitics,slack,electrical,clocks` on its database, a folder of its own |
| electrical limits, sign-off | Liberty's slew, capacitance and fanout | 9 slew, 9 capacitance and 0 fanout misses at slow, all on SRAM pins; worst calendar 5's `A_BIST_MEN` at 1.502 ns against 0.595, calendar 6's `A_DOUT[21]` at 90.7 fF against 64 | R10, same run |
| clocks, sign-off | port registers within 0.5 ns of the mean; clock slew at typical at most 150 ps | pass: port skew 0.430 ns at slow; clock skew 0.814 ns and insertion 3.41 ns at slow; clock slew 123 ps | R10, same run |
| static IR drop per rail at peak | 1.6% of 1.20 V (19.2 mV) | VDD 9.89 mV (0.82%) at (1800.0, 861.8 um), VSS 9.58 mV (0.80%) at (1812.0, 865.6 um); at 1.25 times peak the block drops 12.36 mV, which leaves 11.64 mV of the 2% to the chip grid; sign-off `ir` passes | R10, `make ir-report` |
| supply current density | under 60% of the LEF DC limit at 1.25 times peak | worst 72.1% of the allowed density, a Metal4 VDD segment at (1956.9, 38.5 um) beside the south tap at x 1954.7; Metal5 45.0%, TopMetal1 53.5% | R10, `make em-check` |
| scan shift, reset, BIST on the final netlist | pass | 18 of 18 chains (longest 797 flops); reset-x pass on RTL and netlist; BIST pass, and the planted stuck cell in calendar 5 caught (fail mask 0000100000) | R10, `make scan-sim reset-sim bist-sim` |
| clock trunks, root through second level | at least twice minimum width | 9 of 9 trunk nets pass | R10, `make check-trunk` |
| clock arrivals, final database, no derates | measured per branch | registers and SRAMs 2.85 to 4.03 ns at slow (mean 3.41), 1.22 to 1.78 ns at fast; port registers at most 0.431 ns from the mean at slow, 0.306 at fast | R10, `make clock-report` |
| utilization, routed | measured | 65.5% of the core with macros, 56.3% less the macros | R10, `make clock-report` |
| pin order, floorplan rules | pass | pin order unchanged; floorplan 46 of 46 (halo cells skipped on the unlegalized placement) | R10, `make pin-order-check check-floorplan` |
| hand-off views | load in OpenROAD as the block and as a macro under a top | pass: every view read without a warning; the abstract, the model and the netlist agree on 1,134 pins; all 1,136 pins reached from outside (3,522 access points) | R10, `make handoff-check` |
| whole sign-off, latest | SIGNOFF PASS | SIGNOFF FAIL: 28 groups pass, DRC and clocks among them; slack fails on its pending row alone, under which nothing fails (setup +0.005 ns, hold +0.034 ns, clock slew 144.0 ps); every own check passes | R14 (commit 801510d), the sign-off inside `make signoff` |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 groups pass; slack and electrical open on their pending rows; `record` not applicable, since the run wrote runs/signoff.csv | R10, the sign-off inside `make signoff` |
| release bars | SIGNOFF PASS with `--release` | SIGNOFF FAIL: 28 groups pass, `record` among them against the runs/signoff.csv of 65c660c; slack and electrical fail, as open items do under the release bars | R10's database, `make release-check` |

## Release 1.0

Release 1.0 is commit 65c660c (tag `v1.0`) and the database that R10 built
from it. It is not signed off. R10 is `make signoff` from a clean checkout of
65c660c with an empty build folder, at 12 threads, not resumed (runs/, R10).
It ran through in one piece in 2 hours 38 minutes: the flow to the GDS and
the hand-off views, the sign-off with `--record`, and every own check, with
exit status 0. `make release-check` then ran the release bars on its
database. The hand-off views, the pin order, the IR and current density
reports and the BIST simulation on the final netlist all come from R10, and
doc/integration.rst gives their figures.

The flow repeats exactly at a fixed thread count: R10's synthesis, placement,
tree, global route, detailed route, final database, GDS and hand-off views
are byte for byte those of R9 (the first release run, whose sign-off was run
again by hand after an out-of-memory kill) and of R7 (commit 9983fc1, the
same flow), but for the date line of each SPEF. Run the release bars after
the sign-off, not beside it: two sign-offs side by side with a trial ran this
47 GB machine out of memory in R9.

Closed:

- Function: bench, coverage and mutants pass at the frozen RTL.
- Layout: DRC, LVS, antennas, routing, placement, the power grid and IR pass;
  the global route ends with no overflow and the detailed route with no
  violation, without relying on `ROUTE_WITH_OVERFLOW`.
- Clocks: every sign-off clock check passes (port skew 0.430 ns against 0.5,
  clock slew 123 ps against 150).
- Current density: worst 72.1% of the allowed density (R3: 104.5%).
- Hand-off: views, pin order and the hand-off check pass.

Open (on R10, release 1.0; signoff/pending held a row for slack only, and
since R14 the project has no pending row):

- Slack (`dornie_tmx:slack:*`): setup -1.427 ns at slow, on
  `u_history.pointer[0]` to `u_history.record[38]`, where a `nand2_2` at the
  east end of channel 2 drives 0.29 pF on a net that the global route sent
  round by the die's east edge and channel 1 to the channel's mouth; 344
  endpoints. Hold -0.012 ns at slow (from `scan_in_17` into chain 17) and
  -0.069 ns at fast (17 endpoints). Four attempts have missed setup: the balanced tree (R4, -1.554), the
  ECO on extracted parasitics (R4, and again T3, T5 and T6, whose reroutes
  detoured the changed nets, -13.7, -14.2 and -11.1 ns), the repair on the global route at the sign-off's
  capacitance factors (R7, R9 and R10, -1.427, the best), and a second repair round
  after the legalization (T2 stopped congested; T4, by sizing only, reached
  -1.304 ns at the global route against R10's -1.706, and was not routed).
  The ECO stage now routes its changed nets on their old guides as well and
  drops its own fanout buffers, and `make signoff` runs it after this release.
  On R10's routed database (T10) the sign-off then reads setup -0.630 ns (84
  endpoints, the worst through calendar 6's BIST compare) and hold met at
  every corner; a second ECO round on that (T11) gained 0.016 ns only.
  The ECO script of this commit adds a `buf_4` beside each weak driver on
  a long wire on the near-failing paths, a `buf_4` at each loaded SRAM
  output, and routes a detoured changed net on its old guides where those
  do not detour themselves: trial T21 on R10's routed database reads setup
  -0.389 ns, hold met, no slew or capacitance miss in the flow's reading
  (runs/, T12 to T21). R11, `make signoff` from a clean checkout with
  that script, gives the same figures, and the sign-off's slack group on its
  database reads setup -0.389 ns (27 endpoints, `u_regfile.cfg_dead[1]` to
  `g_port[1].u_port.last_expired`) and hold met at every corner.
  R11's worst launches came late through padding ahead of their clock gates,
  and its BIST compare path kept weak drivers that the stage's estimate
  judged clear. The ECO stage of this commit moves such gates up their clock
  path and reads weak drivers on the extraction too: trial T29 on R11's
  routed database reads setup -0.190 ns at sign-off (14 endpoints), and the
  floorplan trunk with that stage (T27, not the default tree) -0.144 ns (10
  endpoints), the best of seven attempts; the slack row gives both. What is left is the ports'
  judge arithmetic, whose paths start and end behind the same port clock
  gates (32-bit carry chains that the area mapping left as ripple chains),
  and calendar 2's and 5's merged `A_DIN` inputs (runs/, T27 to T29).
  With the judge arithmetic as units of their own and the trunk by default,
  R13's sign-off reads setup -0.122 ns on 6 endpoints (output 1's
  `trig_fine` and `trig_code`, columns 5 and 6's `out_rec`, a BIST read
  register), none in the judge, and hold met at every corner, the best of
  eight attempts (runs/, R13). With the ECO stage's second round on the
  extraction, R14's sign-off passes every timing item: setup +0.005 ns at
  slow, hold +0.034 ns at fast (runs/, R14). The margin is 5 ps, and the
  final stage's own report, which takes the port budgets' mean arrival
  before its parasitics, reads -0.145 ns on port paths; it is not yet read
  why it differs from the ECO stage's extraction there.
- Electrical: release 1.0 (R10) has 9 slew and 9 capacitance misses at
  slow, all on SRAM pins, since its run left the ECO stage out. The worst,
  calendar 5's `A_BIST_MEN`, is one of 13 nets that the global route sends
  round the calendar column by the die's east edge, since the mouth of
  channel 2 is full (493 nets cross it; runs/, R10). With the ECO stage (T10)
  1 slew miss and 7 capacitance misses remained; the ECO script of this
  commit leaves none: the sign-off's electrical group passes on R11's
  database (28 of 28 items), so the pending row `dornie_tmx:electrical:*`
  is gone. Electrical is closed on R11; it stays listed here until a whole
  sign-off has run on such a database.
- The clock tree's insertion is 3.4 ns at slow against the 2 ns aimed at, and
  its skew 0.81 ns in the sign-off's measure against 0.3 (R10). The latest
  register's clock passes the tree builder's root at the die's centre (1.05
  ns from the port), four H-tree levels, padding, and a gate whose own tree
  spans two channels; padding carries that latest branch to every register
  (runs/, T22 to T26). A trunk laid from the floorplan (`CLOCK_TRUNK=1`,
  trial T24) lowers the mean arrival after the tree from 3.690 to 3.297 ns at
  the same spread and takes 22% fewer hold buffers; carried through the
  global route, it ends there at setup -1.002 ns against R11's -1.706, with
  hold met at both corners and no overflow; with the tree stage's rebuffer
  chains taken out (T26) -0.909 ns, hold +0.007 ns slow and -0.005 ns fast.
  T27 routes T26 to the end with the ECO stage: setup -0.144 ns and hold
  +0.002 ns at fast at sign-off (runs/, T27 to T29). The trunk with
  `REBUFFER_CHAIN_MIN=5` is the default from R13 on (`CLOCK_TRUNK=0` gives
  the H-tree of R10 and R11); no whole run has finished with it. The rest of the
  insertion is the trunk's 1.8 to 2 ns to the far corner on the placement
  estimate, gated trees over registers 700 um apart, and the column passes
  after the tree's repair (0.36 to 0.40 ns in every trial). The sign-off's
  clock checks pass. Four clock nets, among them the first nets of output
  4's `release_clk` and `fire_clk` trees, are routed round the column by its
  east edge (runs/, R10).
- Run time: on the machine of R11 every stage ran 2.1 to 3.9 times slower
  than R10's (synthesis 166 s against 43, placement 911 against 297, the
  global route 4,565 against 1,725, the detailed route 5,488 against 2,518),
  so that the flow alone took 4 hours 17 minutes and a whole `make signoff`
  needs more time there than one working session has.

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
cells instead of 3,276: R13's synthesis gives 79,714 cells, 77,583 after scan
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
  and bench pass on it; coverage and mutants run in R13's sign-off.

At 52% utilization the synthesized area of the frozen RTL (1,357,235 um2 of
standard cells and 931,805 um2 of SRAM) gave a die of 2619.54 x 1746.36 um
with a core of 2584.80 x 1708.56 um. The specification holds the die to that
outline, and the floorplan draws it whatever the netlist's area (53.6% with
R13's netlist).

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
| `make signoff` | the flow to GDS and the hand-off views, the whole sign-off with `--record` (it writes runs/signoff.csv), and the project's own checks; the ECO stage runs unless `ECO_STAGE=0`, which builds release 1.0's database; `ECO_USEFUL_SKEW=0` leaves its clock-gate moves out and `ECO_ISOLATE_EXTRACTED=0` its weak drivers from the extraction; `ECO_CLOCK_SLEW` (0.17 ns at slow) sets where its second round buffers a clock leaf; `CLOCK_TRUNK=0` builds the tree builder's H-tree in place of the floorplan trunk |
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
