===================================================================
R13: the judge arithmetic as units of their own, trunk by default
===================================================================

After T27 the sign-off's setup misses are the ports' judge arithmetic: at
slow, in ``func`` and ``mbist``, on T27's final database (runs/, T27 to T29).
This record gives the cause read on that database, the RTL change it called
for and how that change was checked, the two flow settings that T27 decided,
and run R13, ``make signoff`` from a clean checkout with all of them, on the
machine of R11 (15 cores, AMD EPYC at 2.0 GHz, 12 threads).

Cause
=====

Endpoints within 0.25 ns of failing on T27's final database, read with
OpenSTA on the sign-off's slow SPEF and ``func`` constraints (one path per
endpoint, the worst 400; the figures repeat the sign-off's slack group to the
picosecond at the worst endpoint):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - path
     - what the report shows
   * - -0.144, -0.117, -0.105, -0.005, +0.002
     - ``last_time`` or ``u_regfile.cfg_dead`` to ``last_expired`` (ports 3,
       2, 10 and others)
     - 33 cells and 6.38 ns from the launch clock: a 32-bit subtraction
       ``{now_next, 6'b0} - last_time`` mapped as a ripple chain of
       ``nand2``/``nor2`` pairs, then a 32-bit signed comparison with ``DEAD``
       as another; no wire over 0.04 pF on the path
   * - -0.128, -0.081, -0.012, -0.005
     - ``match_value``, ``cfg_dead`` or ``deskewed_record`` to the enable of
       ``u_accepted_gate`` or ``u_refused_gate``
     - the accept decision, with the dead-time comparison behind a multiplexer
       of the two registered differences, ``nor4_1`` cells at 0.65 ns of slew;
       the gate captures at 2.10 ns against a launch at 3.58 ns, as a gate
       stands ahead of its leaf tree
   * - -0.076
     - ``u_mbist.compare_odd`` to ``u_mbist.fail_mask``
     - BIST compare, not the port
   * - -0.018 to +0.25
     - ``input_record`` to ``difference_to_judged``, ``difference_to_last``
       and ``cycle_difference``
     - the three-operand differences: one carry-save level and a 32-bit
       carry chain, each mapped as a ripple chain

The flow's synthesis maps each unit on its own with ORFS's area script, which
maps for the unit's best delay and then recovers area on every path shorter
than the unit's longest. Inside ``tmx_port`` every carry chain is shorter than
the port's longest path, so each became a ripple chain and all of them end up
about as slow as that longest path. This was the cause of the deskew add's
miss in P10, fixed then by making the add a unit of its own (``tmx_adder``).

The RTL change
==============

Commit 253aed4 makes the judge arithmetic units of its own, with the same
function:

- ``tmx_add_sub`` (``a + b - c``, one carry-save level ahead of one carry
  chain) for ``time_to_now``, the difference to the judged record and the
  difference to the last accepted time, in place of the port's
  ``add_three`` function;
- ``tmx_less`` (signed ``a < b``) for the late, beyond and dead-time
  comparisons; the dead-time test now compares both registered differences
  and chooses between the two results, so that the multiplexer no longer
  stands ahead of the comparison;
- ``tmx_expiry`` (signed ``now - since`` at least a limit) for
  ``last_expired``.

Checks, in the order run:

- ``scripts/port_equiv.sh a509223``: Yosys's ``equiv_make`` and
  ``equiv_simple -seq 2`` on the elaborated ports, registers matched by name:
  1,314 of 1,314 equivalence cells proven, PASS. On a port whose
  dead-time comparison reads only 15 bits of ``DEAD`` the same script proves
  1,313 and fails on the last, FAIL (exit 1).
- ``signoff run --only lock,design,bench -j 2`` on the changed RTL: lock,
  design and bench pass (bench 16 of 16, 2,000 triggers per 1,000 cycles).
- The port alone through the flow's synthesis script, timed at slow with
  no wires and 0.5 ns input delays (the set-up of the P10 experiment):

  .. list-table::
     :header-rows: 1

     * - endpoint
       - arrival before (ns)
       - arrival after (ns)
     * - ``last_expired``
       - 4.191
       - 3.362
     * - ``difference_to_judged[31]``
       - 4.216
       - 3.248
     * - ``cycle_difference[24]``
       - 4.156
       - 3.471
     * - ``u_accepted_gate`` enable
       - 2.775
       - 2.320
     * - ``u_refused_gate`` enable
       - 2.644
       - 2.157
     * - port area
       - 56,385 um2, 3,530 cells
       - 62,246 um2, 4,267 cells

  The units cost 5,861 um2 a port; each ``tmx_add_sub`` is 4,376 um2,
  ``tmx_expiry`` 2,948, a 32-bit ``tmx_less`` 1,206 and a 26-bit one 916.

Flow settings decided by T27
============================

- The floorplan trunk is the default (``CLOCK_TRUNK=1``,
  ``REBUFFER_CHAIN_MIN=5``, commit 4b465d9): on R11's placement, through the
  ECO stage, it gave insertion 3.10 ns against 3.41, port skew 0.286 ns
  against 0.452 and setup -0.144 ns against -0.389 ns at sign-off, with the
  trunk check passing on its final database (9 of 9 trunk nets at twice the
  minimum width or more).
- The ECO stage repairs hold to 80 ps instead of 50 (commit 4b465d9). T27's
  sign-off read +0.002 ns at fast on a scan hop,
  ``u_regfile.output_word_held[7][7]`` to output 5's overflow counter (its
  ``SCD`` pin), a direct connection from ``Q`` (0.14 ns of data path) between
  two branches of the tree, an endpoint the stage had read above its 50 ps
  margin.

The die
=======

R13 was first started from a clean checkout of 4b465d9 at 03:53. Its
synthesis gave 1,436,976 um2 of cells after scan replacement, and the
floorplan, which sized the die from that area at 52% utilization, drew a die
of 2,664.90 by 1,776.60 um, above the specification's die area limit of
4,574,700 um2 (the outline of the RTL freeze). It was stopped by hand in global
placement. Commit 3ad42c8 freezes the outline in the floorplan at 2,619.54 by
1,746.36 um: utilization at the floorplan is then 53.6%, within the floorplan
check's 52 +-2%; R11's netlist gives the same die as before.

R13
===

``make signoff`` from a clean checkout of 3ad42c8 with an empty build folder,
12 threads, started at 03:58.

Stages, with the flow's own reports (slow corner unless named; R11 and T27
are on R11's placement, whose netlist is the port without the units):

.. list-table::
   :header-rows: 1

   * - stage
     - R13
     - R11
     - T27 (T26 to the global route)
   * - synthesis
     - 235 s; 79,714 cells, 77,583 after scan replacement, 1,436,976 um2
     - 166 s; 70,572 cells, 67,772 after scan, 1,357,235 um2
     - R11's
   * - floorplan
     - 2,619.54 x 1,746.36 um die, 53.6%
     - the same die, 51.8%
     - R11's
   * - placement (global and detailed)
     - 432 s and 1,043 s
     - 355 s and 911 s
     - R11's
   * - tree stage, placement parasitics
     - 1,020 s; setup -0.114 ns (TNS -0.48), hold -0.119 ns slow and -0.034
       fast before the global route's repair; registers' mean arrival 3.448
       ns slow, 1.628 fast; port registers at most 0.202 ns from the mean;
       2,942 hold buffers
     - 709 s; setup -0.249 ns (TNS -2.76), hold -0.073 and -0.076 ns; mean
       arrival 3.690 ns
     - setup -0.378 ns (TNS -3.79), hold -0.074 and -0.042 ns
   * - global route, its parasitics
     - 2,694 s; overflow 0; setup -0.457 ns (TNS -30.4), hold -0.003 ns slow
       and +0.013 fast
     - 4,565 s; overflow 0; setup -1.706 ns (TNS -151.1), hold +0.125 and
       -0.010 ns
     - overflow 0; setup -0.909 ns (TNS -150.0), hold +0.007 and -0.005 ns

At the global route R13's worst endpoints are no longer the judge's: output
0's ``insert_accepted`` (-0.457 ns), port 0's accept-gate enable (-0.442),
the register file's ``ack_rdata`` (-0.441), output 7's ``trig_fine``, the
history's ``record[38]`` and column 0's ``out_rec``, all within 0.1 ns of each
other; on R11 and T27 the setup figure there came 1.3 and 0.8 ns better once
the routes were extracted at sign-off.

The detailed route took 6,797 s (R11 5,488): 0 router violations, and 1
antenna net left after three antenna rounds, which the ECO stage's round
cleared, as in T27.

The ECO stage (2,548 s; R11 2,339) read the routes extracted at the start at
setup -1.412 ns (TNS -57.3; R11 -1.427 and -81.9, T27 -1.385 and -68.1), hold
+0.002 ns slow and -0.030 fast. It moved 5 clock gates for useful skew (T27:
18), isolated 287 weak drivers (75 of them read on the extraction), buffered
71 SRAM outputs, added 1,314 cells and resized 101, repaired hold to 80 ps,
rerouted 2,866 nets with 0 router violations and added 37 diodes in one
antenna round, leaving none. Its own extraction at the end reads:

.. list-table::
   :header-rows: 1

   * - corner
     - R13
     - T27
     - R11
   * - slow
     - setup -0.122 ns, TNS -0.308, 6 endpoints; hold +0.155 ns
     - setup -0.144, TNS -0.691; hold +0.040
     - setup -0.389, TNS -2.608; hold +0.160
   * - fast
     - hold +0.047 ns
     - hold +0.002
     - hold +0.021

No path of the judge is among R13's misses. They are output 1's
``trig_fine[2]`` (-0.122 ns) and ``trig_code[2]`` (-0.019), column 5's and 6's
``out_rec`` (-0.101, -0.040, -0.008), and BIST's ``read_word[44]`` of macro 7
(-0.018); their paths were not yet read by cause when this record was written.

R13's sign-off (``signoff run -j 8 --record`` inside ``make signoff``, started
at 08:23) had reported these groups when this record was written at 08:56:
lock, design, size, structure, equiv, placement, crossings, antenna, bench
(16 of 16), grid, coverage, macros, routing, gatesim, power, parasitics,
electrical (28 of 28) and corners pass; slack is OPEN on its row with 61 of
63 items passing: setup -0.1222 ns at slow in ``func`` and ``mbist``,
``u_timebase.now[0]`` to output 1's ``trig_fine[2]``, 6 of 28,897 endpoints,
0.308 ns in all, the flow's own figure to the picosecond. Hold is met at every
corner: +0.155 ns slow, +0.119 typical, +0.047 fast (T27: +0.002 at fast).
The clock, DRC, LVS, IR and remaining groups, the record and the own checks
were still running; the run was left to finish, and its verdict is not in
this commit.

What R13's sign-off reported later, read from its log before the working
session ended: IR (2 of 2), LVS (10 of 10), rtl, exceptions, constrained, sdc
and mutants pass; clocks fail 21 of 24: clock-pin slew at typical 172.53 ps
against 150 on 4 of 13,611 pins, port 1's ``deskewed_record[15]`` in
``func``, ``scan_shift`` and ``mbist``. The session ended while DRC was
running, so R13 has no DRC result, no verdict and no own checks, and it wrote
no runs/signoff.csv. Its paths and its clock slew are read by cause in the
record of R14, which carries R13's database on.
