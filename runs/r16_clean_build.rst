========================================================================
R16: make signoff from an empty build folder, with settings in the keys
========================================================================

R16 is ``make -j3 signoff`` in a clean clone of commit c57c32b, with its build
folder a new, empty folder, at 12 threads, run once through and not resumed.
It is the first run of the present flow (the judge units, the floorplan trunk
and both ECO rounds) made without a build folder carried from an earlier run:
R14 and R15 ran in copies of R13's and R14's folders, so their stages up to
the ECO stage rested on the stage keys.

The machine is the kind of R11 to R15 (15 cores, AMD EPYC, 47 GB), and ran
each stage 2.5 to 3.2 times faster than it did for R13 (synthesis 72 s against
235, the detailed route 2,864 s against 6,797).

The stage keys
==============

Before c57c32b a stage's key hashed the content of its files, the tool versions
and the thread count, and of the settings only ``CLOCK_TRUNK``,
``CLOCK_GATE_CLONE_MIN`` and ``REBUFFER_CHAIN_MIN`` (tree stage, through a file
``clock_trunk.txt``) and ``ECO_STAGE`` (both ECO rounds, through
``eco_stage.txt``). ``make signoff ECO_USEFUL_SKEW=0`` in a build folder that
had made the default run therefore left ``9_2_eco.odb`` as it was, and the
sign-off judged the database with useful skew; the same held for every other
``ECO_*`` setting, ``CLOCK_TRUNK_STEP`` and ``CLOCK_TAP_SINKS``.

From c57c32b each key also hashes every environment variable that a script
among the stage's files reads, with its value or as unset, and the settings
that the stage's command line gives its script (``flow/stage_env.py``, called
by the Makefile's ``key``). The list is kept beside each key as
``KEY.settings``. In R16 the ECO rounds' lists were:

.. list-table::
   :header-rows: 1

   * - key
     - settings hashed
   * - ``eco.key`` (round 1)
     - ``ANTENNA_ROUNDS``, ``DROUTE_END_ITER``, ``ECO_DESIGN_MARGIN``,
       ``ECO_EXTRACT_TO``, ``ECO_HOLD_MARGIN``, ``ECO_ISOLATE_EXTRACTED``,
       ``ECO_ISOLATE_SLACK``, ``ECO_ISOLATE_SLEW``, ``ECO_ISOLATE_WIRE_PF``,
       ``ECO_OLD_GUIDE_REACH_UM``, ``ECO_SETUP_BUFFERING``,
       ``ECO_SETUP_REPAIR_TNS``, ``ECO_SIZE_DESIGN_BUFFERS``,
       ``ECO_SKEW_REACH_UM``, ``ECO_SRAM_OUTPUT_PF``, ``ECO_USEFUL_SKEW``
       (all unset), ``ECO_ROUND=1``, ``ECO_STAGE=1``, ``FLOW_BUILD``,
       ``PLATFORM_DIR``, ``ROUTE_WITH_OVERFLOW=1``, ``THREADS=12``
   * - ``eco_extracted.key`` (round 2)
     - ``ANTENNA_ROUNDS``, ``DROUTE_END_ITER``, ``ECO_CLOCK_GROUP_UM``,
       ``ECO_CLOCK_SLEW``, ``ECO_EXTRACTED_SETUP_MARGIN``, ``ECO_EXTRACT_TO``,
       ``ECO_HOLD_MARGIN``, ``ECO_OLD_GUIDE_REACH_UM`` (all unset),
       ``ECO_ROUND=2``, ``ECO_STAGE=1``, ``FLOW_BUILD``, ``PLATFORM_DIR``,
       ``ROUTE_WITH_OVERFLOW=1``, ``THREADS=12``
   * - ``cts.key``
     - ``CLOCK_GATE_CLONE_MIN=1000000``, ``CLOCK_TAP_SINKS`` and
       ``CLOCK_TRUNK_STEP`` (unset), ``CLOCK_TRUNK=1``, ``FLOW_BUILD``,
       ``PLATFORM_DIR``, ``REBUFFER_CHAIN_MIN=5``, ``THREADS=12``

No test of the build scripts was written; R16 is the run that shows the keys
in use. ``-j3`` lets make write the GDS, the hand-off views and the own checks
side by side; the stages up to the final database form one chain and ran one
at a time.

The flow
========

Every figure of the flow repeats R13's up to the first ECO round and R14's
after it.

.. list-table::
   :header-rows: 1

   * - stage
     - R16
     - R13 and R14
   * - synthesis
     - 72 s; 79,714 cells and 10 macros
     - 235 s; the same
   * - scan replacement to power grid
     - 26 s
     -
   * - global placement, scan stitching, placement
     - 168 s, 10 s, 376 s
     - 432 s, 1,043 s (placement)
   * - tree stage
     - 373 s; setup -0.114 ns (TNS -0.483), hold -0.119 ns slow and -0.034
       fast; registers' mean arrival 3.448 ns slow, 1.628 fast; port
       registers at most 0.202 ns from the mean
     - 1,020 s; the same
   * - global route
     - 777 s; overflow 0; setup -0.457 ns (TNS -30.4), hold -0.003 ns slow
       and +0.013 fast
     - 2,694 s; the same
   * - detailed route
     - 2,864 s; 0 violations, 1 antenna net left, cleared by the ECO stage
     - 6,797 s; the same
   * - ECO round 1
     - 1,156 s; extraction before: setup -1.412 ns (TNS -57.3), hold +0.002
       slow and -0.030 fast; 5 clock gates moved, 287 drivers isolated (75 of
       them from the extraction), 71 SRAM outputs buffered, 1,314 cells added,
       101 resized, 2,866 nets rerouted; extraction after: setup -0.122 ns,
       hold +0.155 slow, +0.047 fast
     - 2,548 s (R13); the same
   * - ECO round 2
     - 1,068 s; 14 clock pins over 0.17 ns at slow moved to 11 leaf buffers,
       8 cells sized up, 103 cells added, 225 nets rerouted, 0 router
       violations, 16 diodes, 0 antenna nets; extraction after: setup +0.005
       ns at slow, hold +0.170 slow and +0.034 fast, 3 clock pins still over
       0.17 ns
     - 2,094 s (R14); the same
   * - final stage, GDS, fill
     - 105 s, 8 s, 38 s
     - 198 s, 14 s, 66 s (R14)
   * - hand-off views, side by side
     - 73 to 76 s a corner; constraints 30 to 32 s a mode
     - 125 to 147 s a corner (R14)

The final stage's own report (``final_timing.txt``) reads setup -0.145 ns
(TNS -0.542) and hold -0.022 ns at slow, hold -0.081 ns (TNS -7.231) at
fast, as in R14: its port budgets take the registers' mean arrival when the
constraints are read, before its parasitics (runs/, R14).

Sign-off
========

The sign-off (``signoff run -j 8 --record`` inside ``make signoff``) started
at 03:18 and ended at 04:33::

    PASS  slack        63 of 63 items passed, 878 s
    PASS  clocks       24 of 24 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 4193 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dornie_tmx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Setup +0.005 ns at slow in ``func`` and ``mbist`` (column 6's
  ``after_last[0]`` to ``out_rec[9]``), +1.320 at typical, +1.917 at fast.
  Hold +0.170 ns slow, +0.104 typical, +0.034 fast (port 1's
  ``input_record[14]`` to ``deskewed_record[14]``).
- Clocks: port skew 0.304 ns, clock skew 0.863 ns, clock slew 144.0 ps at
  typical. Power 176.95 mW. Electrical 28 of 28, IR 2 of 2, LVS 10 of 10.
- Coverage 647 of 647 lines and 237 of 237 branches, 9 of 338 points left
  out with reasons. Mutants 28 of 30 caught over all modules and 18 of 20 in
  control logic (3 more proved equivalent). The survivors: 16, calendar 7's
  ``sram_addr[3]`` inverted at the macro pin; 23 and 98, outputs 4 and 3's
  ``transport_valid`` without its reset; 96, the timebase's
  ``macros_taken_last`` without its reset.
- runs/signoff.csv as written by ``--record`` is byte for byte R14's.

Own checks
==========

Every own check passed and make exited 0 at 04:35:

- scan shift: 18 chains, 13,603 scan flops, longest 797;
- reset-x: pass on RTL and on the final netlist (746 checks, 0 unknown or
  wrong values);
- BIST: clean run done in 5,131 cycles; the stuck cell planted in calendar 5
  raised ``mbist_fail`` from cycle 342 with fail mask 0000100000;
- IR: VDD 9.16 mV (0.76%) at peak, 11.45 mV at 1.25 times peak, which leaves
  12.55 mV to the chip grid; VSS 8.81 mV and 11.02 mV;
- current density: worst 70.3% of the allowed, Metal4 VDD at (1956.94,
  38.54) um beside the south tap at x 1954.7;
- clock trunks 8 of 8; clock report ``clk`` 3.176 to 4.039 ns at slow (mean
  3.613), utilization 67.3% (58.5% less the macros);
- port clocks, pin order, floorplan rules (46 passed, the halo by cell
  skipped on the unlegalized placement) and the hand-off check (all 1,136
  pins reached, 3,522 access points).

The layout picture drawn from R16's final database is byte for byte R14's.

What failed or went unchecked
=============================

- The own-check part of the run built the slow hand-off views again
  (``view_slow``, then ``sdc_func``, ``clock_slow`` and ``port_clock_slow``)
  although ``view_slow.key`` was not rewritten; the fast and typical views
  were not. A second make of the same targets in a copy of the folder (trial
  T31, ``--debug=b``) did the same: ``Must remake target
  'build/flow/handoff/dornie_tmx_slow.spef'`` with no prerequisite reported
  newer. In trial T32 (``make --debug=v -o build/flow/10_final.odb`` of
  the slow Liberty and ``reports/clock_slow.txt`` in another copy) make
  ran the key's recipe, left ``dornie_tmx_slow.lib`` as up to date, and then
  remade ``dornie_tmx_slow.spef``, the other target of the same pattern
  rule, though it reports the key as older (``Prerequisite
  'build/flow/view_slow.key' is older than target ... Must remake target``).
  The own checks ask for the slow Liberty (``handoff-check``) and the slow
  SPEF (``clock-report``, ``port-clock``), and only the SPEF of the other
  corners, so only the slow views are remade. Asked for alone, the SPEF is
  left as up to date. The rule is not changed. The views written again have
  the same content but for the SPEF's date line.
- In T31, and once more in R16's own folder (``make picture`` without
  ``ROUTE_WITH_OVERFLOW=1``), make routed again from the global route,
  since the route stages read ``ROUTE_WITH_OVERFLOW`` and ``make signoff``
  sets it: the keys now see that setting. Both were stopped; in R16's folder
  the global route was run again (1,212 s) before the stop, so that folder's
  ``9_1_groute.odb`` and ``groute.key`` are no longer R16's, while its
  routed, ECO and final databases, hand-off views and sign-off are. The
  picture was then drawn by the picture scripts directly.
- The placed timing reports (``make`` of ``reports/timing_func.txt`` and
  ``timing_mbist.txt`` on R16's folder after the sign-off) read setup
  -0.455 ns at slow (TNS -4.02) on ``u_history.record``, over the
  placement target of -0.35 ns.
