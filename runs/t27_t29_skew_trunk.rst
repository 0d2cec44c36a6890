=========================================================================
T27 to T29: useful skew in the ECO stage, and the trunk routed to the end
=========================================================================

R11's sign-off misses setup by 0.389 ns on 27 endpoints (runs/, R11). These
trials take the two causes that its paths show, each on R11's own databases
(commit 7c1bf84), on the machine of R11 (15 cores, AMD EPYC at 2.0 GHz). None
of them is a ``make signoff`` run: each runs the named stages by hand, with the
thread counts given, and the sign-off's timing groups
(``signoff run signoff/dornie_tmx.toml --only
parasitics,slack,electrical,clocks -j 4``) on its final database, in a folder
of its own.

R12, ``make signoff`` from a clean checkout of c72677d, was started at 21:33
and stopped by hand at 21:40, in global placement: on this machine the flow
takes about four hours and the whole sign-off about three more (R11), which
does not fit a working session's six hours. It has no figures.

Cause
=====

R11's worst setup paths at slow (sign-off, ``func``):

.. list-table::
   :header-rows: 1

   * - slack
     - path
     - what the report shows
   * - -0.389
     - ``u_regfile.cfg_dead[1]`` to ``g_port[1].u_port.last_expired``
     - the launch register's clock arrives at 3.63 ns through its clock gate
       ``u_regfile.u_dead_gate``, 0.39 ns after the capture register's (3.24
       ns): the gate's clock runs through ``clkpad_341``, ``delaybuf_84_clk``,
       ``delaybuf_85_clk`` and ``clkbuf_leaf_4_clk``, padding that the tree's
       balancing put there; then about 6 ns of compare logic (35 cells)
   * - -0.271, -0.151, -0.102
     - ``cfg_dead[1]`` to ports 0, 4 and 10
     - the same launch
   * - -0.260
     - ``u_mbist.compare_odd`` to ``u_mbist.fail_mask[7]``
     - weak drivers on long wires: an ``inv_1`` on 30 fF, a ``buf_2`` fanning
       out to 13 loads, a ``nand3_1``, a ``nor4_1`` and an ``o21ai_1`` on 76 fF
       with 0.5 to 0.8 ns slews
   * - -0.162 to -0.012
     - the ports' judge arithmetic (``last_expired``, ``difference_to_judged``,
       ``cycle_difference``, the accept and refuse gates' enables)
     - long carry chains; both ends of most of these paths sit behind the same
       port clock gates

The first cause is a tree that balances every gated branch to the mean: a
clock gate whose registers launch setup misses, while everything they capture
has slack, could take its clock earlier. The second is the ECO stage's own
choice of weak drivers to buffer: it reads them on its estimate after the
repair, which judged calendar 7's compare path clear.

Useful skew at clock gates (T28)
================================

``flow/useful_skew.tcl``, sourced by the ECO stage on the extracted timing
before any repair: for each clock gate, the worst setup slack launched by its
registers and the worst captured by them and by the gate's enable; where the
first is negative and the second leaves room, the gate's ``CLK`` pin moves to
a net nearer the root, stepping up over non-inverting buffers only, to the
smallest tap that covers the miss plus 0.05 ns, or the largest that the
captured slack less 0.10 ns allows; no tap farther than 300 um from the gate,
none whose driver would exceed the fanout limit of 8. Buffers left without
loads are taken out (the first try stopped in the detailed route with
DRT-0222 on nine such pads). The hold repair that follows mends hold out of
the moved branches.

T28 ran the ECO stage with it (and nothing else changed) on R11's routed
database at 7 threads (5,109 s), and the final stage.

- 19 gates moved, by 0.124 to 0.813 ns at slow: the dead, access, match and
  deskew register gates of ``u_regfile``, three BIST read gates, two output
  target gates, port 11's input gate and port 9's deskewed gate; 13 pads and
  delay buffers were taken out. The port gates whose registers both launch and
  capture the misses had no room.
- Before any repair, on R11's extraction: setup TNS at slow -81.9 to -56.3 ns
  (WNS unchanged, -1.427 ns on ``u_history.record[38]``, behind no gate);
  hold at slow -0.392 ns, mended by the hold repair.
- 648 cells added, 180 resized, 13 removed, 1,912 nets rerouted, 2 antenna
  rounds with 61 diodes, 0 router violations, 0 antenna nets.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R11
     - T28
   * - setup at slow, ``func`` and ``mbist``
     - -0.389 ns, 27 endpoints, 2.605 ns in all
     - -0.365 ns, 15 endpoints, 1.743 ns in all; ``u_mbist.compare_odd`` to
       ``u_mbist.fail_mask[7]``
   * - hold, slow / typical / fast
     - +0.160 / +0.082 / +0.021 ns
     - +0.112 / +0.052 / +0.018 ns
   * - electrical
     - 28 of 28
     - 28 of 28
   * - clocks
     - pass: port skew 0.452 ns, clock skew 0.812 ns, insertion 3.41 ns,
       clock slew 122.6 ps
     - pass: port skew 0.467 ns, clock skew 1.151 ns, insertion 3.41 ns,
       clock slew 123.0 ps

The sign-off's clock skew grows by the advances, which are deliberate; the
port skew comes within 0.033 ns of the sign-off's 0.5 ns, since port 11's
input gate moved 0.507 ns. The script now holds every port register that a
moved gate clocks within 0.4 ns of the registers' mean arrival: on R11's
extraction (a session of its own, the same moves otherwise) that limits port
11's gate to 0.356 ns. No trial has run the stage with that limit to the end.

Weak drivers read on the extraction (T29)
=========================================

T29 adds to T28 the weak drivers of the extraction before the repair: the
same rule as the stage's (output slew over 0.5 ns, more than 30 fF of wire, on
a path within 0.3 ns of failing), read before the repair, joins the drivers
that the estimate after it finds, where the pin still drives its old net and
still breaks the slew (291 found, 71 more than the estimate's 205). ECO stage
at 7 threads on R11's routed database, then the final stage.

- 19 gates moved, as in T28; 276 weak drivers buffered, 71 of them from the
  extraction; 719 cells added, 180 resized, 13 removed, 2,046 nets rerouted,
  2 antenna rounds with 70 diodes, 0 router violations, 0 antenna nets;
  4,625 s for the stage.
- The flow's reading of its extraction: setup -0.190 ns at slow (TNS -1.195),
  hold +0.115 ns slow and +0.019 ns fast (T28: -0.365, +0.112, +0.018).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R11
     - T29
   * - setup at slow, ``func`` and ``mbist``
     - -0.389 ns, 27 endpoints, 2.605 ns in all
     - -0.190 ns, 14 endpoints, 1.195 ns in all; output 2's
       ``insert_cycle[0]`` to calendar 2's ``A_DIN[36]``
   * - hold, slow / typical / fast
     - +0.160 / +0.082 / +0.021 ns
     - +0.115 / +0.059 / +0.019 ns
   * - electrical
     - 28 of 28
     - 28 of 28
   * - clocks
     - pass: port skew 0.452 ns, clock skew 0.812 ns, insertion 3.41 ns,
       clock slew 122.6 ps
     - pass: port skew 0.465 ns, clock skew 1.150 ns, insertion 3.40 ns,
       clock slew 123.4 ps

The BIST compare path is gone from the list. What is left, by the sign-off's
endpoint list at slow: calendar 2's ``A_DIN[36]`` (-0.190 ns) and calendar 5's
``A_DIN[3]`` (-0.097 ns) from their outputs' insert registers; the ports'
judge arithmetic, ``last_expired`` of ports 1 and 2 from ``last_time``
(-0.167, -0.156 ns), ``difference_to_judged[31]`` and ``cycle_difference`` of
port 1 from ``input_record[16]`` (-0.165 to -0.046 ns), and the accept gates'
enables of ports 0 and 6 (-0.055, -0.048 ns); port 0's refuse counter and
flags; ``u_history.record[33]`` (-0.041 ns). The port paths have both ends
behind the same port clock gates, so no skew helps them: they are long carry
chains (a 32-bit subtraction and a compare, about 38 cells on R11) that the
area mapping left as ripple chains inside the port.

``make signoff`` at the commit of this record runs T29's ECO stage with the
port register limit above; T29 itself ran without it.

The trunk routed to the end (T27)
=================================

T27 is T26's configuration (``CLOCK_TRUNK=1 REBUFFER_CHAIN_MIN=5``, runs/,
T22 to T26) on R11's placement: the tree stage at 3 threads (1,162 s), the
global route at 8 (2,199 s), the detailed route at 10 (6,807 s), and the ECO
stage of T29 at 8 threads, then the final stage. Its tree and global-route
figures repeat T26's exactly: registers 3.115 to 3.453 ns at slow after the
tree (mean 3.297), setup -0.378 ns after the tree, -0.909 ns at the global
route's end (R11: -1.706), hold +0.007 and -0.005 ns, 409 hold buffers,
overflow 0. The detailed route ended with 0 violations and one antenna net
after its three rounds (the run went on past it, as ``make signoff`` does).

Its first ECO run stopped in the detailed route with DRT-0218 (guide not
connected to the design) on ``u_mbist.g_check[5].read_word[3]``: the old
guides and the incremental ones that the stage keeps near moved pins did not
join. The stage now gives such a net its incremental guides alone and routes
again.

The second ECO run (8 threads, 5,369 s) used the ECO script of the commit
that adds this record, port-register limit and DRT-0218 retry included, and
needed no retry.

- On the extraction before the ECO: setup -1.385 ns at slow (TNS -68.1;
  R11 -1.427 and -81.9), hold +0.052 ns slow and -0.008 ns fast.
- 18 clock gates moved, by 0.128 to 0.788 ns (registers' mean arrival 3.252
  ns at slow); 273 weak drivers buffered, 65 of them from the extraction;
  627 cells added, 163 resized, 18 removed, 1,802 nets rerouted, 3 antenna
  rounds with 44 diodes, 0 router violations, 0 antenna nets.
- The repair's estimate: setup -0.059 ns (R11's stage: -0.439).
- The flow's reading of its extraction: setup -0.144 ns at slow (TNS
  -0.691), hold +0.040 ns slow and +0.002 ns fast. The worst endpoints are
  the ports' ``last_expired`` (ports 3, 2, 10, 5) and accept gates' enables
  (ports 3, 5, 9), and ``u_mbist.fail_mask[5]`` (-0.076 ns).

The sign-off's timing groups on T27's final database (02:35 onwards):

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - R11
     - T29
     - T27
   * - setup at slow, ``func`` and ``mbist``
     - -0.389 ns, 27 endpoints, 2.605 ns in all
     - -0.190 ns, 14 endpoints, 1.195 ns in all
     - -0.144 ns, 10 endpoints, 0.691 ns in all; port 3's ``last_time[2]``
       to its ``last_expired``
   * - hold, slow / typical / fast
     - +0.160 / +0.082 / +0.021 ns
     - +0.115 / +0.059 / +0.019 ns
     - +0.040 / +0.020 / +0.002 ns
   * - electrical
     - 28 of 28
     - 28 of 28
     - 28 of 28
   * - clocks
     - pass
     - pass
     - pass: port skew 0.286 ns, clock skew 0.763 ns, insertion
       3.10 ns, clock slew 143.5 ps (the limit at typical is 150)

T27's misses are the ports' judge (``last_expired`` of ports 3, 2, 10 and
5, the accept and refuse gates' enables of ports 3, 5 and 9,
``difference_to_judged[31]`` of port 1) and ``u_mbist.fail_mask[5]``
(-0.076 ns). Its hold at fast, +0.002 ns on a scan hop into output 5's
overflow counter, leaves no margin.

The trunk with this ECO stage is the best setup of any run so far, but it
is a trial at 3, 8 and 10 threads on R11's placement, and ``make signoff``
still builds the tree builder's H-tree (``CLOCK_TRUNK ?= 0``): making the
trunk the default calls for a whole run from a clean checkout, which does
not fit a working session on this machine.
