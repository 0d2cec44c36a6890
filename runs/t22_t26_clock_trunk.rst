=====================================================
T22 to T26: a clock trunk laid from the floorplan
=====================================================

Every trial here runs the tree stage (``flow/cts.tcl``) alone, by hand, with
``CLOCK_TRUNK=1`` and 3 threads, on R11's placement (``7_place.odb`` of
commit 7c1bf84; R11's tree stage reproduced R10's figures to the picosecond:
setup -0.249 ns, hold -0.073 and -0.076 ns, 3,292 hold buffers). The
figures are the tree stage's own reports (``cts_branches_balanced.txt``,
``cts_branches.txt``, ``cts_timing.txt``), on placement parasitics, at slow
unless a column says fast. None of these trees has been routed to the end or
signed off. The script is ``flow/clock_trunk.tcl`` of the commit that adds
this record; ``make signoff`` leaves it off (``CLOCK_TRUNK ?= 0``).

Cause
=====

Read on R11's tree database (whose tree-stage figures equal R10's), the clock path to the
latest register (3.880 ns at slow) runs:

- from the port at the south edge to a ``buf_16`` that repair put at
  (1559, 449) um, 0.44 ns, then two pad buffers, to the tree builder's root
  at (1193, 910), the die's centre: 1.05 ns before the first split;
- four H-tree levels to the mouth of channel 2 (1.73 ns), three pad buffers
  (0.48 ns), the mouth buffer and a leaf buffer;
- output 0's ``release_clk`` gate at the column's west edge (2.73 ns), and
  below it an H-tree of its own, four levels that span y 929 to 1576 um, from
  channel 1 to channel 0 (1.15 ns).

The median register (3.68 ns) passes 5 pad buffers and 5 of the tree
builder's own delay buffers, about 1.3 ns of delay added only to reach the
latest branch. So the insertion is set by one late branch (the root's
distance from the port, and gated trees that span several channels), and
padding carries it to every register.

What was tried
==============

- T22, trunk v1 with gate clones: 21 tap groups (16 in the west logic by
  median cuts of 736 registers, one a channel, one the band under the
  column); each split's branch buffer at its group's centre; every gate
  cloned into each group that holds any of its registers (397 clones).
- T23, trunk v1, each gate on the tap of the group with most of its
  registers, no clones.
- T24, trunk v2: each branch buffer where its group's box comes nearest to
  its driver, so that no trunk path turns back (T22's path to the tap of channel 1,
  calendars 2 and 3, ran west from the port to x 1020 and back east, 2.16 ns
  to the tap); no clones.
- T25, trunk v2 with a clone only in a group that holds at least 32 of a
  gate's registers (10 clones).
- T26, T24 with the rebuffer chains taken out: after each of the tree
  stage's setup repairs, every chain of five or more ``rebuffer`` cells is
  removed (``remove_buffers``) and the setup repair runs again, ahead of the
  hold repair (``REBUFFER_CHAIN_MIN=5``; 114 cells after the first repair,
  197 after the second; none of five or more is left).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure (tree stage, slow)
     - R11 (H-tree)
     - T22
     - T23
     - T24
     - T25
     - T26
   * - mean register arrival after balancing
     - 3.329 ns
     - 3.000
     - 3.504
     - 2.933
     - 3.013
     - 2.933
   * - mean at the stage's end
     - 3.690 ns
     - 3.400
     - 3.861
     - 3.297
     - 3.404
     - 3.297
   * - registers, earliest to latest
     - 3.522 to 3.880 (0.358)
     - 3.174 to 3.628 (0.454)
     - 3.636 to 4.072 (0.436)
     - 3.115 to 3.453 (0.338)
     - 3.176 to 3.567 (0.391)
     - 3.115 to 3.453 (0.338)
   * - port registers, worst off the mean (slow / fast)
     - 0.155 / 0.200 ns
     - 0.226 / 0.126
     - 0.187 / 0.115
     - 0.110 / 0.152
     - 0.215 / 0.165
     - 0.110 / 0.152
   * - hold buffers
     - 3,292
     - 1,188
     - 2,345
     - 2,571
     - 2,323
     - 2,571
   * - setup WNS / TNS
     - -0.249 / -2.756 ns
     - -0.726 / -12.911
     - -0.807 / -4.951
     - -0.771 / -3.768
     - -0.738 / -3.951
     - -0.378 / -3.789
   * - hold WNS, slow / fast
     - -0.073 / -0.076 ns
     - -0.080 / -0.029
     - -0.039 / -0.009
     - -0.074 / -0.042
     - -0.108 / -0.048
     - -0.074 / -0.042

Reading
=======

- T24 lowers the insertion by 0.39 ns at the stage's end (3.297 against
  3.690 ns) with the same spread (0.338 against 0.358 ns), and takes 22%
  fewer hold buffers. It is still far from the 2 ns aimed at.
- T22's clones took two thirds of the hold buffers away, since each gate
  then clocks only registers near it, but its worst setup paths end on the
  clones' ``GATE`` pins (-0.73 ns on port 2's ``accepted_gate`` clone in
  group 7): one enable now reaches up to ten copies of its gate across the west logic.
- T24's worst setup path (-0.771 ns, port 0's ``difference_to_judged[2]``)
  runs through a chain of 50 ``rebuffer`` ``buf_1`` cells that the tree
  stage's setup repair strung on it, about 5 ns of the path. The chain is
  the repair's, not the tree's; T24's TNS is -3.77 ns against R11's -2.76.
- What limits T24, on its latest register (3.453 ns): the trunk reaches the
  north-west tap at 1.96 ns through 9 ``buf_16`` stages and two pad buffers
  (about 0.17 ns for each 400 um on the placement estimate of the clock
  wire); the tap's tree takes 0.54 ns, the gate 0.23 ns, and port 3's
  ``accepted_clock`` tree 0.70 ns over registers 700 um apart.
- T26 keeps T24's tree to the picosecond and its setup WNS goes from
  -0.771 to -0.378 ns (TNS -3.79 ns; R11 -0.249 and -2.76). Its worst
  endpoints are ports 0 to 3's ``last_expired`` and port 0's
  ``cycle_difference``, then the BIST's ``fail_mask``.
- In every trial the stage's end adds 0.36 to 0.40 ns to the mean after
  balancing: the repair's column passes split tree nets at the mouths again,
  and the last balance pads the rest up to the new latest.

T24 and T26 at the global route
===============================

T24's and T26's tree databases were carried through the global-route stage
(``flow/route_global.tcl`` alone, 3 threads, ``ROUTE_WITH_OVERFLOW=1`` as in
``make signoff``), against R11's same stage (whose figures equal R10's):

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics at the sign-off's factors)
     - R11
     - T24
     - T26
   * - overflow
     - 0
     - 0
     - 0
   * - before the repair: setup at slow (TNS); hold at slow, fast
     - -1.070 (-252.1); -0.384, -0.394 ns
     - -1.511 (-217.6); -0.063, -0.060
     - -1.396 (-209.4); -0.057, -0.067
   * - after the repair
     - -0.784 (-137.4); +0.125, -0.009
     - -0.997 (-154.5); +0.105, +0.050
     - -0.885 (-145.3); +0.079, +0.050
   * - after the incremental route and legalization
     - -1.706 (-151.1); +0.125, -0.010
     - -1.002 (-158.7); +0.105, +0.044
     - -0.909 (-150.0); +0.007, -0.005
   * - hold buffers in the stage
     - 2
     - 416
     - 409

At the stage's end T24 misses setup by 0.70 ns less than R11 and meets hold
at both corners. Its worst endpoints are ports 1 to 3's ``last_expired`` and
port 0's ``cycle_difference`` (the path with the tree stage's chain of 50
rebuffer cells). R11's end figure comes from the legalization after the
repair, which put its worst path (``u_history.record[38]``) 0.9 ns behind;
T24's legalization cost 0.005 ns. The stage took 2,560 s at 3 threads beside
R11's detailed route. T26, with the chains taken out, ends at -0.909 ns
(ports 3 and 2's ``last_expired``, then ports 10 and 11's
``cycle_difference``) and misses hold at fast by 0.005 ns on one endpoint
after the legalization (2,160 s). Neither was routed further.

Next
====

The trunk alone does not reach 2 ns. What remains is the port-to-corner
distance on the estimate (1.8 to 2 ns: a trunk on the wide rule in Metal5,
which the estimate does not model, and a root in the west logic fed by one
long net from the port), gated trees whose registers lie 700 um apart (the
port units' gates: placement groups or clones with the enable retimed), and
the column passes after repair. The rebuffer chains that the tree stage's
repair strings with the trunk (nine of five cells or more in T24, the
longest 45; R11 has one of 9) are a fault of the repair, and are the next
thing to take out.
