======================================================================
T12 to T21: the ECO stage against the remaining setup and limit misses
======================================================================

Every trial here runs the ECO script (``flow/eco.tcl``) alone, by hand, on
R10's routed database (``9_route.odb``, byte for byte R7's and R9's), with
``ROUTE_WITH_OVERFLOW=1`` as in ``make signoff``, at the thread count given,
up to its own extraction. Figures are the flow's timing on that extraction
at the sign-off's capacitance factors, with the sign-off's libraries and
constraints; on T10's database the same reading gave the sign-off's figures
to the picosecond (setup -0.630 ns; the same slew and capacitance pins). No
trial here was signed off, and no run from a clean checkout has been made
with the ECO script of this record.

The starting point is T10 (R10's build resumed at the ECO stage, runs/, R10):
setup -0.630 ns at slow, 84 endpoints, the worst through calendar 6's BIST
compare; hold met; calendar 5's ``A_BIST_MEN`` at 0.858 ns of slew against
the SRAM's 0.595; seven SRAM ``A_DOUT`` pins over 64 fF.

What T10's misses are
=====================

Read on T10's extracted database:

- The worst path, ``u_mbist.g_check[6].read_word[52]`` to
  ``u_mbist.fail_mask[6]``, has two stages that no sizing can speed up: a
  ``nand3b_1`` at the mouth of channel 3 drives 224 um of wire to a ``buf_8``
  inside the channel (78 fF, slew 1.11 ns, 0.93 ns), and an ``o21ai_1``
  drives 71 fF (1.08 ns). Neither cell has a stronger twin in the library.
  The launch clock arrives 0.34 ns after the capture clock.
- ``A_BIST_MEN`` of calendar 5 is driven by ``wire47335``, a ``buf_1`` that
  the ECO's ``repair_design`` put at (1890, 773) for a pin at (2203, 735):
  the repair times the nets that it makes with no wire (``EST-0027 no
  estimated parasitics``), so it sizes such a buffer for its pin load.
- History bank 0's ``A_DOUT[30]`` drives 71 fF of wire, more than a third of
  it coupling to the neighbouring ``A_DOUT`` nets that run beside it for
  180 um to a ``buf_4`` and the read register. A second round (T11) found
  these seven pins and left them unbuffered.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - what changed against T10
     - setup after the reroute (slow)
     - hold
     - slew / capacitance misses
     - what it showed
   * - T12
     - the setup repair may rebuffer (``ECO_SETUP_BUFFERING=1``); design
       margins of 20%
     - stopped at the detailed route
     - not reached
     - not reached
     - every rebuffering attempt ended in ``RSZ-0075`` (makeBufferedNet
       failed); no buffer went in, and the repair reached -0.439 ns on its
       estimates, as by sizing alone. The route's violation counts matched
       T13's pass for pass when it was stopped
   * - T13
     - ``repair_design`` with 20% slew and capacitance margins
     - -1.272 ns (TNS -17.6)
     - +0.160 / +0.045 ns
     - 4 / 3
     - worse: the margins made more buffers, more changed nets crossed the
       mouth of channel 2, and output 5's ``insert_fine[2]`` was routed
       round (0.494 pF against 0.169); new buf_1 wire buffers on history
       bank ``A_DIN`` pins (0.94 ns); 3 antenna rounds
   * - T14
     - T13, and a ``buf_4`` beside each weak driver (slew over 0.5 ns, over
       30 fF of wire) on every path within 0.3 ns of failing after the
       repair: 214 drivers
     - -7.221 ns; without the one detoured net, -0.316 ns
       (``g_port[1].last_expired``), ``u_history.record[38]`` at -0.073
     - +0.157 / +0.020 ns
     - 6 / 3
     - the buffers work where the route stays put; one net of a
       ``nand4_1`` that the repair had resized went round by the die's east
       edge and channel 1 (0.471 pF against 0.076)
   * - T15
     - T14 without margins; the repair's buffers made ``buf_4``; a
       ``buf_4`` at the macro's edge on each SRAM output over 51.2 fF (55);
       a detoured changed net whose pins lie inside its old guides routed on
       them alone (4 of 27)
     - -15.674 ns
     - +0.160 / +0.018 ns
     - not read
     - two nets with resized cells went round (0.605 and 0.417 pF); their
       cells had been moved up to 20 um by legalization, out of the old
       guides (a guide cell is 7.2 um), so the rule did not take them
   * - T16
     - T15 with the driver buffers on paths within 0.6 ns (343 drivers)
     - -13.622 ns
     - +0.157 / +0.023 ns
     - not read
     - the same detours
   * - T17, T18
     - T15 (T17) and T10's steps (T18), each with every net that the ECO did
       not change given back its guides after the incremental route
     - stopped at the detailed route
     - not reached
     - not reached
     - the incremental global route had moved no unchanged net (0 given
       back in both), so the detours are all on changed nets; both were
       stopped to take T15's finding on reach
   * - T19
     - T15, with a pin of a detoured net counted inside its old guides within
       30 um of them (the incremental guides near it kept too): 23 of 27 on
       old guides
     - -0.392 ns (TNS -2.6)
     - +0.159 / +0.021 ns
     - not read
     - the resized cells' nets stay put
   * - T20
     - T10's steps with T19's guide rule alone (no driver buffers, no SRAM
       output buffers, no sizing of the repair's buffers)
     - -0.725 ns (TNS -10.1)
     - +0.160 / +0.047 ns
     - 1 / 7, as T10
     - the rule alone gains nothing: it gave R10's worst net (the
       ``nand2_2`` at the east end of channel 2) back its own old guides,
       which already ran round by the east edge (0.32 pF)
   * - T21
     - T19, with old guides taken alone only where they do not themselves
       detour (21 of 27 nets)
     - -0.389 ns (TNS -2.6, 21 endpoints)
     - +0.160 / +0.021 ns
     - 0 / 0
     - the best ECO so far; 1,929 nets routed again, 0 router violations,
       0 antenna nets after one round (42 diodes)

T21 is the ECO script of this commit (7 threads, 11:16). Its worst paths:
``g_port[1].u_port.last_expired`` -0.389 ns, ``g_port[0]`` -0.272,
``u_mbist.fail_mask[7]`` -0.261, then the port clock-gate enables and
cycle differences within 0.16 ns, and calendar 5's ``A_DIN[3]`` at -0.093.
History bank 0's ``A_DOUT[30]`` now drives 5 fF to the new buffer at the
macro's edge. These figures are the flow's reading of T21's extraction; the
sign-off has not been run on it, and ``make signoff`` from a clean checkout
with this script has not been run.

What the ECO script does now
============================

After the sizing repair and the hold repair, on the estimates:

1. every buffer that ``repair_design`` kept is made a ``buf_4`` at least
   (10 in T21);
2. a ``buf_4`` goes beside each weak driver (output slew over 0.5 ns, over
   30 fF of wire) on every path within 0.3 ns of failing (214);
3. a ``buf_4`` goes at the macro's edge beside each SRAM output whose net
   has over 51.2 fF, 80% of the view's 64 fF (55);
4. a changed net whose incremental guides detour, whose pins lie within
   30 um of the old guides of the nets it came from, and whose old guides do
   not detour, is routed on those old guides (and the incremental guides
   near any pin outside them); every other changed net on the union, as
   before;
5. after the incremental route of each antenna round, every net outside the
   round gets its guides back as they were before it (1,255 in T21's round,
   which the route had rewritten).

Each step has a setting for trials (``ECO_SIZE_DESIGN_BUFFERS``,
``ECO_ISOLATE_SLACK``, ``ECO_ISOLATE_SLEW``, ``ECO_ISOLATE_WIRE_PF``,
``ECO_SRAM_OUTPUT_PF``, ``ECO_OLD_GUIDE_REACH_UM``, ``ECO_DESIGN_MARGIN``,
``ECO_SETUP_BUFFERING``), named in the script with its reason.

Still open after T21
====================

- Setup -0.389 ns at slow on the flow's reading, on the port's
  ``last_expired`` registers and clock-gate enables, paths that the clock
  tree's skew shortens (launch later than capture by up to 0.34 ns on the
  BIST compare of T10). The tree's insertion (3.4 ns) and skew (0.81 ns)
  stay as in R10.
- The sign-off on T21's database, and a ``make signoff`` from a clean
  checkout with this script, have not been run. Until such a run, the
  README's figures stay R10's (release 1.0) and T10's (the ECO as committed
  before this record).
