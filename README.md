# Dornie-TMX

Dornie-TMX is the per-site trigger matrix of the tester backplane chip, one flat
level `dornie_tmx` in IHP SG13G2 at 143 MHz. Twelve event ports take timed event
records, a 12-by-8 crossbar routes them by input mask and code match, and eight
outputs schedule their triggers in calendar queues, each on its own 256x64 SRAM,
and fire them at their exact cycle and fine step. Two 256x64 history banks log
the fired triggers for software over APB. The block also carries the pattern
sequencer's 144-bit vector bus from north to south through two register stages,
and runs a March C- memory BIST over its ten macros.

![dornie_tmx after global placement](runs/layout_placed.png)

The picture shows the globally placed database of run P4 (grey: cells; blue outlines: the
eight calendars in the east column and the two history banks; pink and blue
stripes: TopMetal1 straps; red marks: the ten TopMetal2 supply taps). It is drawn
by the layout picture scripts in scripts/.

## Targets and results

Figures come from the runs named in the last column; runs/ gives each run's
commit and record. CI (`make ci`) passed on a clean checkout of commit 7f95134.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `+test=workload` | 2000 triggers per 1000 cycles | 2000 | bench, `signoff --only bench` |
| throughput at `STAGE_DEPTH` 1, 2, 3 | 2000 each | 2000, 2000, 2000 | `make bench-depths` |
| bench runs | all pass | 11 of 11 | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants` (CI) |
| cells | about 32,000 | 61,532 standard cells after scan replacement, `STAGE_DEPTH` 1 (50,431 at the first synthesis, depth 2) | P4, S1 |
| utilization at floorplan | 52% | 52.2% | P4 |
| die, 3:2 east-west | derived | 2574.18 x 1716.12 um (core 2539.68 x 1678.32) | P4 |
| setup WNS, slow corner, placed, `func` | no worse than -0.35 ns | -2.385 ns after detailed placement (P4); -1.386 ns on the earlier RTL (P2) | P4, P2 |
| setup WNS, slow corner, placed, `mbist` | no worse than -0.35 ns | -2.385 ns (P4, same paths as `func`) | P4 |
| early sign-off (constraints, exceptions) | pass | pass | `signoff --early` |
| floorplan and scan targets | pass | pass | `make check-floorplan` |
| static IR drop, EM, clock trunks, routing, DRC, LVS | see the specification | not run yet | none |

## What is closed and what is open

Closed:

- The specification, the ports and registers, the design review with both
  review rounds and the test plan, in doc/.
- The reference model (model/) and its directed cases (tests/cases/).
- The full RTL at `STAGE_DEPTH` 1, the depth nearest the planned cell count.
- The self-checking testbench (tb/), which passes all eleven runs under
  `signoff run --only lock,design,bench,mutants`, with the mutant bars met.
- Constraints for `func`, `scan_shift` and `mbist` (constraints/), and the flow
  from synthesis through scan replacement, floorplan, macro and pin placement,
  power grid and placement (flow/, driven by the Makefile).

Open:

- Placed timing misses the target of -0.35 ns. The paths that remain run
  through each port's judge: the deskew add followed by the cycle difference in
  the deskewed stage, and before that the wire from the timebase (runs/, P1 to
  P4). In P4 every one of the 20 worst paths lies inside the ports, from the
  input register through the deskew add and the difference to `now` in one
  cycle, so the next fix is in the RTL. P4's global route also overflows (14,918
  in all, 8,648 of them over the two history banks), which is not yet explained.
- Scan stitching, clock tree, routing, GDS and the whole sign-off run have not
  been done. IR drop, electromigration, the clock-trunk width and DRC/LVS are not
  measured, and the power grid's strap widths are not yet derived from the IR and
  current-density budgets.
- Coverage is not yet run under signoff.
- The cell count is about twice the planned 32,000. It lies within the locked
  limit's bound (whose planned size of 64,000 is itself twice the requirements'
  figure), but the plan's estimate was low: the judge arithmetic of the twelve
  ports takes about 2,000 cells each, and the timing fixes and the unit-by-unit
  synthesis that keeps the timebase copies add about 16,000.
- Mutant survivors are listed in runs/ (F1). One of them, the expiry register
  of port 3 taking an acceptance as expiry, is reachable: its test sits on
  port 10 and the draw mutates port 3.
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
