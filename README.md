# Dornie-TMX

Dornie-TMX is the per-site trigger matrix of the tester backplane chip, one flat
level `dornie_tmx` in IHP SG13G2 at 143 MHz. Twelve event ports take timed event
records, a 12-by-8 crossbar routes them by input mask and code match, and eight
outputs schedule their triggers in calendar queues, each on its own 256x64 SRAM,
and fire them at their exact cycle and fine step. Two 256x64 history banks log
the fired triggers for software over APB. The block also carries the pattern
sequencer's 144-bit vector bus from north to south through two register stages,
and runs a March C- memory BIST over its ten macros.

![Placed dornie_tmx](runs/layout_placed.png)

The picture shows the placed database of run P3 (grey: cells; blue outlines: the
eight calendars in the east column and the two history banks; pink and blue
stripes: TopMetal1 straps; red marks: the ten TopMetal2 supply taps).

## Targets and results

Figures come from commit @COMMIT@ and the runs named in the last column
(records in runs/).

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `+test=workload` | 2000 triggers per 1000 cycles | 2000 | bench, `signoff --only bench` |
| throughput at `STAGE_DEPTH` 1, 2, 3 | 2000 each | 2000, 2000, 2000 | `make bench-depths` |
| bench runs | all pass | 11 of 11 | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | see runs/ | `signoff --only mutants` |
| cells | about 32,000 | @CELLS@ standard cells after scan replacement (`STAGE_DEPTH` 1) | P3 |
| utilization at floorplan | 52% | @UTIL@% | P3 |
| die, 3:2 east-west | derived | @DIE@ um | P3 |
| setup WNS, slow corner, placed, `func` | no worse than -0.35 ns | @WNS_FUNC@ ns | P3 |
| setup WNS, slow corner, placed, `mbist` | no worse than -0.35 ns | @WNS_MBIST@ ns | P3 |
| early sign-off (constraints, exceptions) | pass | pass | `signoff --early` |
| floorplan and scan targets | pass | pass | `make check-floorplan` |
| static IR drop, EM, clock trunks, routing, DRC, LVS | see the specification | not run yet | none |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the ports and registers (doc/interface.rst),
  the review table with both review rounds (doc/design_review.rst) and the test
  plan (doc/verification.rst).
- The reference model (model/) and its directed cases (tests/cases/).
- The full RTL at `STAGE_DEPTH` 1, the depth nearest the planned cell count.
- The self-checking testbench (tb/), which passes all eleven runs under
  `signoff run --only lock,design,bench,mutants`, with the mutant bars met.
- Constraints for `func`, `scan_shift` and `mbist` (constraints/), and the flow
  from synthesis through scan replacement, floorplan, macro and pin placement,
  power grid and placement (flow/, driven by the Makefile).

Open:

- @TIMING_OPEN@
- Scan stitching, clock tree, routing, GDS and the whole sign-off run have not
  been done. IR drop, electromigration, the clock-trunk width and DRC/LVS are not
  measured, and the power grid's strap widths are not yet derived from the IR and
  current-density budgets.
- Coverage is not yet run under signoff.
- The synthesized cell count is about 1.6 times the planned 32,000 at every
  depth. It lies within the locked limit's bound, but the plan's estimate was
  low: the judge arithmetic of the twelve ports alone takes about 2,000 cells each.
- Mutant survivors that no short test reaches are listed in runs/.
- The design is not signed off.

## Running

The tools needed are the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | the flow through detailed placement with the placed timing reports |
| `make bench-depths` | the workload at `STAGE_DEPTH` 1, 2 and 3 |
| `signoff run signoff/dornie_tmx.toml` | the whole sign-off (needs the routed database, not built yet) |

`build/` holds every generated file and is not committed.
