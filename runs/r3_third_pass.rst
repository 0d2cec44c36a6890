========================================
R3: third pass, one make signoff command
========================================

R3 is the first pass run as one ``make signoff`` from a clean checkout, with an
empty build folder, at commit 108335c. The global route's antenna repair was
stopped after 13 minutes (see Stages), and the run was resumed in the same
checkout at commit d08d49c, which changes only the sign-off target's settings;
the stages before the global route were kept by their keys. The stages up to
the tree ran at 10 threads, the rest at 12.

What changed since R2
=====================

- A clock gate counts the registers of its gated clock as loads, so the column
  rules move it into their channel or to the column's west edge. In R2 the gate
  of calendar 3's BIST read registers stood in the next channel and drove its
  branch through a mouth buffer 0.5 pF away.
- The tree builder gave the roots of nine small gated branches 16 loads. Every
  tree net over a fanout of 8 is now split into groups of 8 by region and
  position, and internal tree nets are split at the channel mouths like the
  leaf nets.
- Tie cells go back beside their loads after every move, and a tie on a macro
  pin just outside the macro's edge at its pin.
- The column rules run twice after the tree's repair, with a repair between,
  on the legalized placement.
- Routing is closed on Metal4 over the macros, and on Metal2 but for a 1 um
  strip at each pin edge. All 296 of R2's shorts were signal wires crossing
  the last calendar through the gaps of its abstract and touching its supply
  stripes.
- Metal3's global-route adjustment is 0.2 (R2: 0.3).

A first attempt (commit 650b21a) moved every tie to its load's origin, which
for the 1,288 ties on SRAM pins was the macro's corner: 620 mm of tie wire
against 20 mm, and a global route that overflowed by 16,984 at its tenth
iteration. It was stopped there, and ties on macro pins now stay at the pin.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to scan stitching
     - 99 s synthesis, 244 s global placement, 13 s stitching
     - floorplan check 46 of 46, early sign-off 4 of 4 on the stitched database
   * - placement (``7_place``)
     - 624 s
     - 1,408 ties moved back to their loads; 39 and 84 cells moved out of the
       column after repair
   * - clock tree (``8_cts``)
     - 557 s
     - 3,956 and 409 hold buffers; setup -1.111 ns (TNS -5.533) at slow, hold
       +0.057 ns at slow and -0.027 ns at fast, placement parasitics; no tree
       net over a fanout of 8
   * - global route (``9_1_groute``)
     - 675 s
     - overflow 99 after 30 iterations (R2: 741); on its parasitics setup
       -2.107 ns (TNS -97.5) at slow, hold -1.384 ns at slow and -1.392 ns at
       fast
   * - detailed route (``9_route``)
     - 4,868 s, 12 threads
     - 38,425 violations after the first pass, 9,711, 8,174, 195, then 0
       after the fifth; antenna rounds: 420 nets and 848 diodes, 18 nets and
       42 diodes, 2 nets and 2 diodes, each routed again to 0 violations;
       0 violations and 0 antenna nets at the end, 8.10 m of wire
   * - final database, GDS, fill
     - 139 s, 15 s, 67 s
     - flow's extraction: setup -1.045 ns (TNS -23.6) at slow, hold -0.580 ns
       at slow and -0.564 ns at fast (TNS -42.0); clock latency 1.50 to 4.32 ns
       at slow; 65% of the core with macros

The global route's antenna repair found 398 nets and inserted 370 diodes and
339 jumpers, then rerouted 2,874 nets incrementally and had not ended after 13
minutes. The sign-off target now leaves antennas to the detailed route's rounds
(``GROUTE_ANTENNA=0``), as it already left out the repair on global-route
parasitics.

The crossings of the column fell from 75 nets (P11's global route) to 63 (60 data, 2
scan hops, 1 tree net), nearly all of them cells that legalization put a few
microns into a channel's mouth, whose wires leave through the mouth.

Sign-off
========

The verdict::

    SIGNOFF FAIL dornie_tmx (not signed off): 22 passed; failed: routing, antenna,
    drc, lvs, record; open: slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

With the pending list renewed from those figures (the four stale rows
removed), ``signoff run signoff/dornie_tmx.toml -j 8 --record`` was run again on
the same database in the same checkout, and wrote runs/signoff.csv::

    SIGNOFF OPEN dornie_tmx (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` ran ``signoff run signoff/dornie_tmx.toml -j 8`` on R3's final
database and filled GDS, then the project's own checks. The first sign-off of
the run was killed by the kernel when memory ran out (a second sign-off had been
started by mistake in another folder); it was started again in the same
checkout by ``make signoff``, whose stages were all up to date.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, structure, equiv, bench, coverage, crossings,
       placement, parasitics, corners, grid, macros, power, gatesim (24 of 24),
       ir, exceptions, constrained, sdc, mutants, rtl
     - pass
   * - antenna, lvs
     - every check passes; each group fails only on its pending row, which
       nothing fails under any more (removed after the run)
   * - electrical
     - open: 1 of 28 items; slew 1.919 ns at slow on calendar 4's
       ``A_DIN[35]`` (169 pins over), capacitance up to 381.9 fF on release
       record flops (86 pins), fanout 26 on two ``load_slew`` buffers
   * - slack
     - open: 52 of 63 items; setup -1.507 ns at slow in ``func`` and ``mbist``
       (496 endpoints), hold -0.695 ns at slow and -0.517 ns at fast in every
       mode
   * - clocks
     - open: 15 of 24 items; port skew 1.189 ns at slow against 0.5, clock slew
       151.3 ps at typical on one pin against 150
   * - routing, drc
     - every check passes (the kit's decks on the filled GDS with the SRAMs
       as black boxes, 5,784 s; density is not checked by the group); each
       group fails only on its pending row from R1 and R2 (removed)
   * - record
     - error: runs/signoff.csv had no row for the block yet (written by the
       rerun below)

Worst paths of each mode, at the corner where each misses most:

- ``func`` and ``mbist``, setup, slow: ``g_output[4].u_output.insert_cycle[0]``
  to calendar 4's ``A_DIN[35]``, -1.507 ns. The last buffer (``place25739``,
  buf_2) drives 393 fF at a 1.23 ns transition, and the path holds two hold
  delay cells (``hold42466``, ``hold42800``) that the tree's repair put there,
  since the SRAM's clock (2.86 ns) arrives after that of the register feeding
  it (2.63 ns).
- ``func``, ``mbist`` and ``scan_shift``, hold, slow: ``trigger_merged`` to
  ``release_merged`` of output 5, -0.695 ns.
- ``func``, ``mbist`` and ``scan_shift``, hold, fast: the scan hop from
  ``u_mbist.g_check[4].read_word[58]`` to ``g_output[4].u_output.read_word[60]``
  (``SCD``), -0.517 ns.
- ``scan_shift`` has no setup miss (40 ns clocks).

The project's own checks, run by the first ``make signoff`` after its killed
sign-off: scan shift through all 18 chains on the final netlist (longest 797
flops), the four-state reset
simulation (RTL and final netlist) and the BIST simulation (clean run done in
5,131 cycles; the planted stuck cell gives fail mask 0000100000) pass, as do the
pin order and the floorplan check (46 of 46). ``make clock-report`` gives
``clk`` 1.636 to 4.362 ns at slow (skew 2.726 ns) and 0.728 to 1.886 ns at fast,
``pclk`` skew 0.044 ns, and 64.9% utilization with macros. The trunk check of
the run's commit failed 4 of 9 nets on pin access stubs; the check as revised
at 44bd9d6 passes all 9 on the same database and fails on it with the ``clk``
trunk redrawn at default width (``tests/trunk/narrow_trunk.tcl``, 46 segments).
``make ir-report`` on the run's voltage files gives 9.58 mV (0.80%) on VDD and
9.25 mV (0.77%) on VSS. ``make em-check`` fails on one segment: a Metal5 VDD
strap beside the south 3W/4 tap, over history bank 1, carries 7.5 mA over 6 um,
1.254 mA/um against the 1.200 mA/um that 60% of the LEF limit allows (104.5%);
the next worst is a Metal4 segment at the same tap (91.2%) and no via array
exceeds 30%. That tap feeds bank 1's Metal5 straps through a TopVia1 array of
66 cuts, so the next pass widens the Metal5 straps over the banks at the taps.

Channel width probe (P12)
=========================

The same commit with 150 um channels (``flow/sizes.tcl``) was taken to the
global route in a scratch folder. It routed with no overflow and no extra
iteration (140 s), against 99 after 30 iterations at 130 um, but the column
then sets a die of 2721.60 x 1814.40 um and a floorplan utilization of 48.0%,
under the specification's 52% (the floorplan check holds 52 +- 2). At 130 um
the channels carry 440 to 500 nets across their mouths in the placed design
(the channels of calendars 4 and 5 and of 6 and 7), about 80% of the tracks
that Metal3 and Metal5 give 130 um.

Diagnosis and next fix
======================

The route is clean, and what is left is timing, electrical limits and the
clock tree, all three in the calendar channels.

- The gated branches of the channels arrive late. The register tree reaches a
  leaf through 17 buffers in about 2.5 ns at slow, and a channel's gated
  registers add a clock gate, its root and one or two mouth buffers on top, up to
  4.36 ns, while the history banks' SRAM clocks arrive at 1.64 ns. That gives the
  port skew of 1.19 ns, the hold misses on scan hops and merges within a channel,
  and the hold delay cells that then cost setup on the SRAM inputs. The next pass builds the column's branches
  from one balanced trunk per channel, with the gate at the mouth, and checks the
  channel registers' arrivals against the port registers' mean before routing.
- Electrical limits break after routing on long nets that the placement
  estimate underrated: a buf_2 drives 393 fF into calendar 4's ``A_DIN[35]``
  (1.92 ns at the pin), and flops drive up to 382 fF on the release records.
  The ECO stage gets a ``repair_design`` round ahead of its timing repair.
- The ECO stage (commit 44bd9d6) is not part of this run. Run on a copy of R3's
  routed database, in the flow's extraction (4 threads, 89 minutes, most of it
  in the detailed route and one antenna round)::

      slow extracted_before  setup_wns_ns -1.045 setup_tns_ns -23.627 hold_wns_ns -0.580
      fast extracted_before  setup_wns_ns  1.596                      hold_wns_ns -0.564
      slow extracted_after   setup_wns_ns -0.779 setup_tns_ns -8.909  hold_wns_ns  0.060
      fast extracted_after   setup_wns_ns  1.715                      hold_wns_ns -0.049
      cells_added 816  cells_resized 155  nets_rerouted 4822  antenna_diodes_added 50
      router_violations 0  antenna_nets 0

  Hold is then nearly met. Setup is limited by the sizing-only repair (the
  resizer's rebuffering and buffer removal failed on a routed block, see the
  stage's comments) and by the clock tree above. The sign-off was not run on
  the ECO's database.
- Channel capacity: the 130 um channels route, but with 99 overflow left at
  their mouths and about 80% of their tracks used across them. The probe P12
  shows that 150 um channels route with no overflow at 48% utilization; taking
  that needs the specification's 52% to give way, or a column that reaches the
  south core edge with bank 1 moved west of the vector strip, which in turn moves
  the APB and test pins.
