=======================
Dornie-TMX verification
=======================

Dornie-TMX is checked at its ports by one self-checking testbench,
``tb/dornie_tmx_tb.sv``, with twelve runs. Six runs generate their own traffic
and predict the result in the testbench. Six replay directed cases that a
reference model wrote beforehand, and compare every handshake, trigger, counter
and history word with what the model expects. The model and the cases are
written from the *Dornie-TMX specification* and *Dornie-TMX ports and
registers*, not from the RTL. The sign-off runs this testbench on the RTL and
on the netlists, and measures its coverage and mutants.

Two more testbenches serve our own simulations, ``tb/reset_x_tb.sv`` for the
four-state reset on the RTL and a netlist, and ``tb/bist_sim_tb.sv`` for memory
BIST on a netlist. ``tests/cases/`` holds the directed cases and
``tests/trunk/`` a bad input for the clock-trunk check.

Figures name their run. R3 is ``make signoff`` from a clean checkout of commit
108335c, resumed at d08d49c, on the frozen RTL with the adder unit (commit
e829860). CI passed on a clean checkout of commit 44bd9d6, and its function
checks gave the same figures as R3's. The own checks' table gives the figures
of R10, the release run: ``make signoff`` from a clean checkout of commit
65c660c with an empty build folder, not resumed (runs/, R10), whose ``make
signoff`` ran them all after its sign-off.


Reference model
===============

``model/tmx_model.py`` is a cycle-accurate model in Python 3 with the standard
library only. It follows the data path table of the specification cycle by
cycle:

- the timebase, with ``now``, the flush after ``ev_sync``, the 256-cycle sweep
  and ``hold``,
- each port's input register, deskew, judge with its four reasons, last accepted
  time and its expiry, the elastic stages R1 to R3, the staging FIFO with pending
  masks, ``STAGE_DEPTH + 3`` credits, the registered ``ev_ready``, the request
  register and the grant return,
- each column's round robin in phase 1,
- each output's transport and offset stages, insert read with the window guard,
  merge and insert write, prefetch, clear and fire,
- the history logger with its rotating priority, the two banks, swaps, releases
  and the missed count,
- every register of the map, as read after the last cycle.

``STAGE_DEPTH`` is a parameter of the model, from 1 to 3. The model leaves out
the APB crossing, both resets, memory BIST and the vector bus. A register write
in a case is applied 16 cycles after the cycle the case gives, which matters only
inside the quiet window that the case leaves around it.

The model fixes a few timing details at the top of the file with the constants
they depend on. These are the choices:

- the request register loads the next head in the cycle of the pop, one cycle
  before the latest that the specification allows,
- records in a port neither move nor are judged while ``hold`` is high,
- a swap request first becomes pending, so the swap follows one cycle later.

The RTL takes the other value in the first two. It loads the next head one cycle
after the pop, and its ports keep moving and judging records while ``hold`` is
high. In every case the ports are empty or being flushed whenever ``hold`` is
high.

``python3 -m unittest model/test_tmx_model.py`` runs ten tests of the model:
the least lead in every judge phase, the window edges, a record queued behind
another at each depth, the merge rules, the history swap rules, ``ev_sync`` with
a valid last accepted time, triggers due around ``ev_sync``, throughput at every
depth, the independence of the cases from the choices above, and whether the
case files on disk are current. Each test was seen to fail against an altered
copy of the model or of the case generator.


Case files
==========

``python3 model/make_cases.py`` writes the cases into ``tests/cases/``, and
``--check`` compares them with the files there instead. Each case ``NAME`` is a
pair ``NAME.stim`` and ``NAME.expect`` of plain text, one item a line, with
fields separated by single spaces and decimal unless marked hex. Lines starting
with ``#`` are comments, and the first line of each file says that it is
generated.

The reference cycle 0 is the cycle with ``now = 0`` after the testbench's
``ev_sync``. Cycles count on from there through the whole case, also across an
``S`` line. After an ``S`` at cycle X, ``now`` is the case cycle minus X + 1.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - file
     - line
     - meaning
   * - stim
     - ``W addr data``
     - APB write before ``ev_sync``, in file order. Address and data in hex.
   * - stim
     - ``E cycle port time code seq``
     - ``ev_valid`` raised on that port from that cycle and held until the
       handshake. Events on one port are offered in file order. Time, code and
       sequence number in hex.
   * - stim
     - ``S cycle``
     - ``ev_sync`` high in that cycle.
   * - stim
     - ``A cycle addr data``
     - APB write begun at that cycle, while the case runs. Address and data in
       hex.
   * - stim
     - ``END cycle``
     - Last cycle of the run.
   * - expect
     - ``H port cycle``
     - Handshake cycle of each event, in file order per port.
   * - expect
     - ``T cycle output fine code``
     - Every trigger, ordered by cycle and then output. All four fields are
       decimal.
   * - expect
     - ``R addr data``
     - Register read after ``END`` and its expected value, in hex.
   * - expect
     - ``M index data``
     - Word of the history window after the closing swap request, with the
       64-bit word in hex.

The ``A`` line is an addition to the first form of the format. A case leaves at
least 160 cycles after each ``A`` line in which nothing that the write changes
is judged, fired or logged, so the crossing latency of the write does not change
the result. The unit test of the cases builds them again with each write taking
effect 60 cycles after its ``A`` line instead of 16, and expects the same
results.

After ``END`` the testbench reads every ``R`` line in order, then writes
``HIST_CTRL`` with 0x1 (a swap request), waits 8 cycles and reads the words of
the ``M`` lines. The ``R`` lines cover ``ID``, ``STATUS``, ``LEAD``, ``HORIZON``,
``DEAD``, ``HIST_STATUS``, ``HIST_CTRL``, ``HIST_MISSED``, one unlisted address,
and every register of all twelve ports and eight outputs, so a count that moves
where it should not is caught too.

No case offers an event before cycle 300, or within 8 cycles before an ``S`` line
and 280 cycles after it. No case depends on the exact cycle in which
``ev_ready`` rises after a sweep, on handshakes that ``ev_sync`` discards, on the
reset value of the logger's pointer, or on the choices listed above. The unit
test of the cases checks this by building them again under other values of those
constants. ``make_cases.py`` also builds every case at ``STAGE_DEPTH`` 1, 2 and
3 and stops unless all three give the same expectations, so the files hold for
any legal depth. Each case builder asserts what its case is meant to show (a
trigger fires, a record is refused for a given reason, a count has a given
value), so a change to the model that defeats a case stops the generator.


Runs
====

Each run starts from a main reset. The runs together must finish in under 40
seconds. Every run also checks the three RTL assertions, ``phase_table`` in
``tmx_output`` and ``staging_keeps_record`` and ``ahead_tracks_now`` in
``tmx_port``. The last holds the port's copies of ``now`` in step whenever a
record enters the deskewed stage. In R3 the sign-off's bench group passed all
twelve runs on the RTL, in 2.3 s of simulation together, and its gate-level
group passed the same twelve on the synthesized and the final netlist, each from
three random start states and from all ones (24 of 24). With the ``routing``
case of commit f8ad38f, the sign-off's lock, design, bench and coverage groups
were run again by hand on the RTL and passed, twelve runs of twelve with the
same coverage.

In every run the testbench checks each port's ``ev_ready`` in every cycle in
which the port must be held. These are the cycles of the main reset and of the
sweep after it, the cycles from X + 2 to X + 257 after an ``ev_sync`` in cycle X,
and the cycles from the one after the BIST mode rises to the first cycle after
the sweep that follows BIST. The testbench counts the BIST mode as rising two
cycles after ``mbist_en`` and holds the ports for 260 cycles after it falls. A
port found ready there fails the run with its number and the cycle. The
``depth_pattern`` and ``mbist`` runs offer a record on every port through these
intervals, so the cycle in which ``hold`` rises also sees a handshake.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - ``+test=workload``
     - Every port and output busy, the history logging every cycle with banks
       released as they fill, the vector bus toggling every second cycle.
       Prints ``FIGURE triggers_per_kcycle``, fired triggers per 1,000 cycles
       over whole slots in steady state, which must reach 2,000. Every trigger
       is predicted, and the counters and history totals must add up. It is the
       activity for power.
   * - ``+test=depth_pattern``
     - Port p to output p mod 8, every port offering in every cycle, so the
       shared ports see ``ev_ready`` low. Prints
       ``FIGURE pattern_triggers_per_kcycle``, which must reach 2,000. It ends
       with an ``ev_sync`` while every port offers an unrouted record in every
       cycle. Each port must take its last record in the flush cycle and its
       next at ``now = 257``. ``REFUSED`` must count exactly the records taken
       at least two cycles before the sync cycle or after the sweep, and no
       trigger may fire.
   * - ``+test=mbist``
     - BIST from the main reset, ``STATUS`` during and after it, ``mbist_done``
       and ``mbist_fail``, ports held not ready, the sweep after ``mbist_en``
       falls, and a run cut short, which leaves ``mbist_done`` low. Every port
       offers an unrouted record in every cycle of the run. Each port must take
       its last record in the cycle in which the BIST mode rises and its next in
       the first cycle after the sweep, and ``REFUSED`` must count every record
       taken. The run ends with BIST modes of 1, 2, 3 and 4 cycles, which end
       in the first, second and third cycle in which the engine waits to take
       the macros and in its idle cycle before March C-. Every port offers
       through them too. Each must clear the results and leave ``mbist_done``
       low, and each port must take its next record in the first cycle after
       the sweep, since the engine goes idle three cycles after the mode falls
       wherever the mode ends.
   * - ``+test=bist_then_traffic``
     - Traffic, BIST with no reset around it, the history cleared, then traffic
       over a whole calendar revolution that fires only the scheduled triggers,
       with the BIST results still readable.
   * - ``+test=reset_main``
     - The main reset alone in mid-traffic and at each phase of an APB read and
       write, the outcome of each transfer, and an access in the first cycle
       after the reset ends.
   * - ``+test=reset_apb``
     - The APB reset alone during traffic, at points across a read and a write
       and for a long time with a transfer held, and an access in the first cycle
       after each reset ends.
   * - ``+test=lead``
     - Case ``lead``, below.
   * - ``+test=sync``
     - Case ``sync``.
   * - ``+test=merge``
     - Case ``merge``.
   * - ``+test=history``
     - Case ``history``.
   * - ``+test=routing``
     - Case ``routing``.
   * - ``+test=dead``
     - Case ``dead``.


Directed cases
==============

All cycles below are case cycles. Every case also checks the history words of
all its triggers.

lead
----

Every port reaches output 0 with codes below 0x80, and ports 8 to 11 reach
output 1 with codes from 0x80. The run ends at cycle 1,300 with 28 events and 21
triggers.

- Ports 0 to 3 each send one event judged in phase 0, 1, 2 and 3 in turn, at
  exactly 17 cycles ahead of the judge (``LEAD`` at its reset value). Each fires
  in its target cycle with its fine step, in the worst phase with the insert in
  slot n + 2.
- Ports 4 to 7 send, in the same cycles, events at 16 cycles ahead. Each is
  refused as late and sets ``FLAGS`` bit 0.
- Ports 8 to 11 each take two records in consecutive cycles, A for output 0 at
  the least lead and B for output 1 at 21 cycles ahead of its own judge, the
  stated lead plus one slot. B's judge falls in each of the four phases in turn.
  Both fire on time at every depth.
- All twelve ports send one event for output 0 in cycle 1,100, 30 to 52 cycles
  ahead of the judge and two cycles apart. The column serves them in twelve
  slots, the first nine fire, and the last three reach their insert read too
  late. They are dropped, counted in ``WINDOW_DROPS[0]`` and never fire.

sync
----

``DEAD`` is 128 cycles. Ports 0 to 3 reach outputs 0 to 3, ports 4 to 7
output 4, port 8 output 5, port 9 output 6 and ports 10 and 11 output 7. The
run ends at cycle 1,323 with 55 events and 34 triggers.

- Ports 0 to 3 each queue six events 130 cycles apart. ``ev_sync`` comes in
  cycle 902, when the last of each is still in the calendar. The first five of
  each fire, the sixth never does.
- Ports 4 to 7 each take three records for output 4 in cycle 862. The column
  has not served them all by cycle 902, so some are still in the staging FIFOs,
  and none fires.
- Events due in cycles 902 and 903 fire, the second in the cycle with
  ``now = 0`` and logged with release cycle 0. One due in cycle 904 never fires.
- Port 8 shows the dead time: an event 100 cycles after the last accepted time
  and one earlier than it are refused (``FLAGS`` 0x4, ``REFUSED`` 2), and one
  exactly 128 cycles after it is accepted.
- Port 9 accepts an event, idles for more than ``DEAD``, and accepts a legal
  event after the gap.
- After the sync, ports 0 to 3, 8 and 9 are offered events at ``now = 300`` for
  ``now`` from 340 to 367. Ports 0 to 3 and 9 still hold a valid last accepted
  time from before the sync that lies later, so their events pass only because
  ``ev_sync`` cleared it. All fire.
- Ports 4 to 7 then meet at output 4 with targets in one slot. Because the flush
  resets the round robin, port 4 is granted first. Ports 4 and 5 fire, port 6's
  insert overflows and port 7's misses the window.

merge
-----

``LEAD`` is 4 and ``HORIZON`` 1,500, and every port reaches output 0. The run
ends at cycle 1,583 with 15 events and 7 triggers.

- Into entry 0: a second event for the same cycle with a smaller fine step wins
  with its own code, and its history record carries the merged bit. A third
  event with the same fine step, but another code, sequence number and port,
  then merges and changes nothing else.
- Into entry 1: with entry 0 taken for another cycle, a later fine step and then
  an equal one with another code, sequence number and port merge into entry 1,
  which keeps its own fields.
- The trigger codes and history records show which entry was kept in both
  entries, so a merge that lets an equal fine step take the new fields changes
  the expectation.
- Overflow: with both entries taken, an event for a third cycle in the slot
  counts in ``OVERFLOWS`` and never fires. An event for an occupied cycle still
  merges into a full word.
- Window edges, with the column idle: targets in slot n + 1 and n + 256 are
  dropped and counted, those in n + 2 and n + 255 fire.
- ``MERGES[0]`` ends at 5, ``OVERFLOWS[0]`` at 1 and ``WINDOW_DROPS[0]`` at 2.

history
-------

Ports 0 to 3 reach outputs 0 to 3, and their triggers fall one a cycle, so the
logger never has two releases at once. The run ends at cycle 1,832 with 529
triggers.

- 296 triggers fill bank 0, which becomes the draining bank at once because
  bank 1 is released after reset, and put 40 records into bank 1.
- A swap request (``A`` line at cycle 800) finds bank 0 unreleased and stays
  pending. The next 228 triggers are logged into bank 1 until it is full, and only
  the last 12 are missed (``HIST_MISSED`` 12).
- A release (``A`` line at cycle 1,432) lets the pending swap happen. Bank 1
  drains with 256 records and 5 more triggers go into bank 0.
- ``HIST_STATUS`` reads 0x0002_0005. The closing swap request stays pending
  because bank 1 is unreleased, so the ``M`` lines check all 256 words of
  bank 1.

routing
-------

``HORIZON`` is 200, ``OFFSET[2]`` is +200 and ``OFFSET[3]`` -100 fine steps,
``DESKEW[1]`` is +130 and ``DESKEW[3]`` -70. The run ends at cycle 2,580 with 50
events and 44 triggers.

- Input masks and code matches with full, partial and empty masks send each
  event to none, one or two outputs. Every routed event fires on each of its
  outputs at its deskewed and offset cycle and fine step.
- Ports 2, 4 and 5 each have a code that no output takes, refused for no route
  (``FLAGS`` 0x8).
- Port 6 is refused once for each reason in turn (``FLAGS`` 0xF), and an event
  exactly at ``HORIZON`` is accepted. A W1C write of 0x5 (``A`` line at cycle
  1,000) clears two bits, and a late refusal afterwards sets bit 0 again
  (``FLAGS`` 0xB, ``REFUSED`` 5).
- Port 7 shows the order of reasons. Late with no route, within the dead time
  with no route, and beyond the horizon with no route each set only the first
  reason (``FLAGS`` 0x7).
- Port 10 accepts an event after an idle gap longer than ``DEAD``. A time 35 fine
  steps later, offered 12 cycles after that handshake, must be refused as dead
  (``FLAGS`` 0x4, ``REFUSED`` 1), because the expiry pending from the gap must
  not clear the new last accepted time. A time 65 fine steps after it is accepted.
- From cycle 1,300 every port's ``DESKEW`` is written twice (``A`` lines 32
  cycles apart), the second time with the complement of the first, and each
  port sends one event after each write. Every bit of every port's deskew is
  therefore set for one record and clear for another, and each port has one
  positive and one negative deskew. The 24 events go to output 3, port 3's
  also to output 2 and port 5's also to output 5, and each fires at its
  deskewed and offset cycle and fine step. Port 11's events follow its writes
  by 160 cycles, the shortest such gap in the case.

dead
----

``DEAD`` is 0x840 fine steps (33 cycles), with bit 11 set. Output k takes ports
k and k + 8 for k below 4, and outputs 4 to 7 take ports 4 to 7. Each port runs
the same sequence of seven events, 24 cycles after the port before it, so every
port instance is checked on its own. The run ends at cycle 884 with 86 events
and 50 triggers.

- A is accepted. B's time is 30 cycles after A's, and B is judged 10 cycles
  after A's time, when A has passed but has not expired. B is refused as dead,
  so an expiry that fires early, against a smaller ``DEAD``, changes the
  result.
- After an idle gap C is accepted while the expiry of A is pending. D, 35 fine
  steps after C and judged 12 cycles later, is refused, and E, 34 cycles after
  C, is accepted. This is the check of port 10 in ``routing``, on every port.
- F and G are offered in the same cycle, so G is judged in the cycle after F is
  accepted, against F's time through the difference taken in that cycle. G is
  100 fine steps after F and refused.
- Every port ends with ``FLAGS`` 0x4 and ``REFUSED`` 3, and A, C, E and F fire.
- Two more events on ports 0 and 8 fill one slot of output 0 with an entry for
  its third cycle first and one for its first cycle second, so the second entry
  fires first, straight from the read register.


Throughput
==========

The model backs the workload's figure. ``python3 model/tmx_model.py`` runs the
model with every port offering in every cycle from the end of the sweep, and
counts fired triggers per 1,000 cycles over 1,024 slots from cycle 2,304. Each
event is offered 400 cycles ahead, with times for one output at least two
cycles apart, so no insert is dropped, merged or overflows.

.. list-table::
   :header-rows: 1

   * - pattern
     - ``STAGE_DEPTH`` 1
     - 2
     - 3
   * - port p to output p mod 8
     - 2,000
     - 2,000
     - 2,000
   * - every record to all eight outputs
     - 2,000
     - 2,000
     - 2,000
   * - port p's n-th record to output (p + n) mod 8
     - 2,000
     - 2,000
     - 2,000

Every output takes one insert per slot, so 2,000 is the ceiling. The unit test
of throughput repeats the first two patterns over a shorter window at each
depth. On the RTL, ``make bench-depths`` builds the testbench at ``STAGE_DEPTH``
1, 2 and 3. On a clean export of commit 6f0b3aa, the frozen RTL with the adder
unit, ``+test=workload`` and ``+test=depth_pattern`` each passed and printed
2,000 at every depth.


Coverage
========

The sign-off's coverage group measures line and branch coverage of the RTL over
all twelve runs, with the instances of a module counted as one. The first row is
from an earlier RTL, before the register reads, the crossbar select and the
logger's missed count were retimed, so the totals differ.

.. list-table::
   :header-rows: 1

   * - runs
     - lines
     - branches
   * - eleven, nothing excluded, earlier RTL
     - 97.9% (668 of 682)
     - 96.9% (250 of 258)
   * - twelve, 9 of 341 points excluded (R3)
     - 100% (654 of 654)
     - 100% (239 of 239)

Two gaps were closed by tests. The BIST modes of 2 and 4 cycles at the end of
``+test=mbist`` end it while ``tmx_mbist`` waits to take the macros and in its
idle cycle before March C-, and case ``dead`` fills a slot whose second entry is
due first. The rest is excluded in ``signoff/dornie_tmx.toml``, each with its
reason:

- the default arm of the BIST state machine (1 point), since the state register
  only ever holds one of the seven named states,
- a BIST compare that finds a mismatch (2 points), which needs a faulty macro.
  The testbench may not reach inside the design, so the memory BIST simulation
  below plants the fault instead,
- three places in the staging FIFO of ``tmx_port`` that only a ``STAGE_DEPTH``
  above 1 reaches (6 points, the pointer wrap and an entry that is not the
  head). ``make bench-depths`` runs ``+test=workload`` and
  ``+test=depth_pattern`` at depths 2 and 3, without coverage.


Mutants
=======

The sign-off's mutants group draws 30 mutants over all modules and 20 more in
control logic, and must catch 85% and 70% of them. In R3, and in CI on commit
44bd9d6, it caught 26 of 30 (86.7%) and 18 of 20 (90%). With the ``routing``
case of commit f8ad38f it caught 27 of 30 (90%) and 18 of 20 (90%), in a run of
that group alone (``signoff run --only mutants``) started by hand on that
commit's cases. Both runs drew the same mutants, and the numbers below are the
draw's. Three control mutants were proved equivalent and replaced. On the frozen
RTL before the adder unit the draw caught 27 of 30 and 18 of 20. Each mutant in
the table below that cannot be observed was also put by hand into a copy of that
RTL and run through all twelve runs.

An earlier draw let ``~record_accepted`` stuck at 1 in ``last_expired`` survive
on port 3, because case ``routing`` checks that sequence on port 10 only. We
checked it by hand on a copy of the frozen RTL that switches it on for one port
at a time. ``+test=dead`` failed for each of the twelve ports. Without it, only
ports 6, 7 and 10 (``routing``) and port 8 (``sync``) were caught.

.. list-table::
   :header-rows: 1
   :widths: 9 33 58

   * - mutant
     - change
     - outcome
   * - 12
     - bit 4 of the deskew stuck at 0 in ``tmx_adder``, port 0
     - Killed by ``+test=routing`` since commit f8ad38f. It survived R3's draw,
       because ``DESKEW[0]`` was zero in every run and every case and the cases
       set a deskew on ports 1 and 3 only, so no test set that bit. Case
       ``routing`` now writes every port's ``DESKEW`` twice with complementary
       values.
   * - 1
     - bit 20 of ``a & c`` inverted in ``add_three`` of
       ``difference_to_judged``, port 6
     - Killed by ``+test=dead``. It survived an earlier draw. G is judged in
       the cycle after F is accepted, so its difference comes from this adder,
       and the wrong carry adds 2^21 fine steps and lets G through.
   * - 13
     - ``sram_addr[3]`` of output 7 inverted at ``A_ADDR`` of calendar 7
     - Open. It cannot be observed. Every functional access to the macro passes
       through the same pin, so the inversion only exchanges words. BIST uses
       ``A_BIST_ADDR``, writes every word before it reads it, and is followed
       by the sweep. This is the case of one address bit inverted at every
       access that the mutant check sets aside when its analysis finishes.
       With the inversion in a copy of the RTL, all twelve runs passed.
   * - 22 and 98
     - ``transport_valid`` never reset, outputs 4 and 3
     - Open. It cannot be observed. The synchronized main reset stays low over
       at least one rising edge of ``clk``, because ``u_rst_sync_main``
       releases it at the second edge after ``rst_n`` rises. At that edge the
       register takes ``in_valid``, which the column holds low in reset. Before
       that edge ``hold`` is high, since ``sweep_busy`` resets to 1, so no
       insert read is issued.
   * - 29
     - ``cfg_dead[11]`` stuck at 1 in the expiry of ``last_expired``, port 10
     - Open. It cannot be observed. With bit 11 of ``DEAD`` clear it raises the
       expiry threshold by 2,048 fine steps, so the last accepted time expires
       32 cycles later, long before ``now`` wraps. An expired time lies more
       than ``DEAD`` before any time that is not late, so a later expiry never
       changes a verdict. The same bit stuck at 0 or inverted, with bit 11 of
       ``DEAD`` set, expires A early and is killed by B in case ``dead``, which
       we checked by hand on port 10.
   * - 96
     - ``macros_taken_last`` never reset
     - Open. It cannot be observed, for the same reason as 22 and 98. Its input
       is the BIST mode or the BIST engine busy, both reset, and while the
       reset holds ``hold`` is high through ``sweep_busy`` whatever this
       register holds.

On the RTL with the judge arithmetic as units of their own (commit 253aed4,
``signoff run --only coverage,mutants -j 2`` on that RTL; CI on commit
a028d13 passed the same groups) the draw changes with the design: it caught 28 of 30 (93.3%) and 18
of 20 (90%), with three control mutants proved equivalent. Three of its
mutants fall in the new units and are caught: a partial carry of
``u_last_difference`` (``+test=workload``), ``u_expiry.reached`` inverted and
``u_judged_dead.less`` stuck at 0 (both ``+test=dead``). Its survivors are the
draw's numbers 16 (``sram_addr[3]`` inverted at calendar 7, mutant 13 above),
23 and 98 (``transport_valid``, 22 and 98 above) and 96; mutant 29 above is
not drawn. Coverage on it passes with 9 of 338 points excluded, for the
reasons above (R13's first function checks; runs/, R13).

The five open survivors stay listed until a test observes them. With
``transport_valid`` and ``macros_taken_last`` left without reset in a copy of
the RTL, all twelve runs passed from a start of zeros, of ones and of random
values. That is a check of the reasoning above, not a proof.

A fault outside the draw passed every run of the bench until the end of
``+test=mbist`` was made stricter: in ``tmx_mbist``, the assignment
``wait_count <= 2'd1`` deleted where the engine leaves for ``LEAVE`` because the
BIST mode fell while it waits to take the macros. The count then keeps 2 or 0
instead of 1, so the engine goes idle one cycle late or one cycle early, and
``hold``, ``ev_ready`` and the sweep after it move with it. The BIST modes of 2
and 4 cycles did not show it: the second cycle of that wait leaves the count at
1 anyway, and the ports were dropped and ``ev_ready`` awaited for up to 20
cycles. The modes of 1 and 3 cycles, with every port offering, now show it.
With the fault in a copy of the RTL, ``signoff run --only bench`` failed
``+test=mbist``: after the mode of 1 cycle no port had taken its next record
in the first cycle after the sweep, and after the mode of 3 cycles
every port was ready in the last cycle of the sweep (12 errors each). With the
same fault and the earlier bench, all twelve runs passed. The same assignment
deleted in the ``SETTLE`` branch fails ``+test=mbist`` too, at the mode of 4
cycles.


Four-state reset simulation
===========================

``make reset-sim`` runs ``scripts/reset_x_sim.py`` with Icarus Verilog 13 and
the testbench ``tb/reset_x_tb.sv``, once on the RTL and once on ``NETLIST``
(the final netlist by default) with the kit's cell and SRAM models. Both resets
start unknown and fall 1 ns in, with both clocks running and every input driven
to a known value. They are released after 12 cycles of ``clk``, and the ports
offer a record in every cycle. The testbench then checks, at every falling clock
edge for 420 cycles and through five APB reads:

- that ``ev_ready``, ``trig_valid``, ``trig_fine``, ``trig_code``,
  ``mbist_done``, ``mbist_fail``, ``apb_pready``, ``apb_pslverr`` and
  ``apb_prdata`` are never X or Z from the second edge of the reset on, and
  ``vec_out`` from the release on,
- that ``ev_ready``, ``trig_valid``, ``mbist_done``, ``mbist_fail``,
  ``apb_pready`` and ``apb_pslverr`` are low while the resets hold,
- that the first APB read, in the first ``pclk`` cycle after ``presetn`` rises,
  completes, and that some port takes a record after the sweep.

Icarus cannot parse the RTL's concurrent assertions, so the script simulates a
copy of the RTL without them (three are left out). The Verilator runs keep them.
A netlist's own inputs, the scan ports, are tied low and its own outputs left
open.

.. list-table::
   :header-rows: 1

   * - design (R3)
     - result
     - vvp time
   * - RTL
     - 746 checks, no unknown, 3,408 handshakes
     - 0.6 s
   * - final netlist, 36 scan ports tied
     - 746 checks, no unknown, 3,408 handshakes
     - 14.8 s

The script was seen to fail on a copy of the RTL in which the reset of ``done``
in ``tmx_mbist`` was deleted (``python3 scripts/reset_x_sim.py --rtl-dir COPY``).
``mbist_done`` stayed X, and so did bit 2 of ``STATUS`` in ``apb_prdata``, and
the run ended with ``RESET-X FAIL: 567 unknown or wrong values``. A missing
netlist, kit model or tool fails the script too.


Memory BIST in simulation
=========================

``make bist-sim`` runs ``scripts/bist_sim.py`` with Icarus Verilog 13 and the
testbench ``tb/bist_sim_tb.sv`` on ``NETLIST``, with the kit's behavioural model
of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and its cell models. After both resets it
raises ``mbist_en`` and waits for ``mbist_done``, at most 5,203 cycles. It then
checks that ``mbist_fail`` never rose, reads ``STATUS`` in the BIST mode and
again after ``mbist_en`` falls and the sweep has run, and expects done set, fail
clear and a zero fail mask.

The script runs the same testbench a second time with ``+fault``, which holds
bit 5 of word 37 of calendar 5's model at 1 after every clock edge. That run must
fail with ``mbist_fail`` high and a fail mask with only bit 5 set, or the script
fails, so every run of the script also shows it failing on a bad input. Both
runs share one build and run side by side.

.. list-table::
   :header-rows: 1

   * - design (R3)
     - run
     - result
     - vvp time
   * - final netlist
     - clean
     - done 5,131 cycles after ``mbist_en``, fail 0
     - 44 s
   * - final netlist
     - stuck cell
     - fail from cycle 342, fail mask 0000100000
     - 47 s

R1 and R2 passed both simulations on their final netlists in the same way.


Own checks
==========

``make signoff`` runs these checks after the sign-off, and each runs on its own
too. They cover what the sign-off does not measure. The last column says what
each was seen to fail on.

.. list-table::
   :header-rows: 1
   :widths: 15 33 24 28

   * - target
     - checks
     - R10
     - seen to fail on
   * - ``scan-sim``
     - Traces every chain of the final netlist from ``scan_in_N`` to
       ``scan_out_N`` and shifts a random pattern through all chains at once
       (Verilator). Each chain must return it after exactly its traced length.
     - 18 of 18 chains, longest 797 flops
     - None recorded. The script stops on a broken or doubled chain, a scan
       flop in no chain and a missing tool.
   * - ``reset-sim``
     - Four-state reset, above.
     - pass, RTL and final netlist
     - An RTL copy without the reset of ``done`` in ``tmx_mbist``.
   * - ``bist-sim``
     - Memory BIST on the netlist, above.
     - pass, stuck cell caught
     - The planted stuck cell, in every run.
   * - ``em-check``
     - Current density of every grid segment and via array at 1.25 times peak
       against 60% of the LEF DC limit, from the sign-off's current files.
     - pass: worst 72.1% on a Metal4 VDD segment beside the south tap at x
       1954.7 (R3 failed at 104.5% on a Metal5 strap there)
     - A copy of a run's folder with one current raised (111.1%, exit 1), a
       coordinate replaced by a letter and a folder without current files
       (exit 2, *Dornie-TMX power grid*), and R3's first sign-off folder, which
       the killed run left without its report (exit 2).
   * - ``ir-report``
     - Names the node of largest static drop on each rail, from the sign-off's
       voltage files. The sign-off's ir group judges the drop.
     - VDD 9.89 mV (0.82%), VSS 9.58 mV (0.80%)
     - A folder without voltage files, among them R3's first sign-off folder.
   * - ``check-trunk``
     - Every clock trunk net, from the root through the second buffer level, is
       at least twice the minimum width, except pin access within 2 um of a
       pin.
     - 9 of 9 nets
     - R2's and R3's databases with the ``clk`` trunk redrawn at default width
       by ``tests/trunk/narrow_trunk.tcl``. Earlier versions also failed R1's
       and R2's routes.
   * - ``clock-report``
     - Skew and insertion delay of each clock and the utilization, on the
       hand-off database with its extracted parasitics. It has no limit of its
       own. The sign-off's clocks group judges skew.
     - ``clk`` 2.85 to 4.03 ns at slow and 1.22 to 1.78 ns at fast, ``pclk``
       0.047 ns of skew, 65.5% utilization with macros
     - None recorded. It stops on missing parasitics, a clock pin without a
       propagated clock and a clock with no tree.
   * - ``pin-order-check``
     - The committed pin order against a fresh one from the routed database.
     - pass
     - None recorded.
   * - ``check-floorplan``
     - 47 items: utilization, aspect, macro places and orientations, channels,
       halos, pin sides, taps, routing layers and scan chains.
     - 46 pass and ``halo_cells`` is skipped, on the stitched global placement
     - R1's placement, under the floorplan of P11 (commit 78c1b02).

In R3 the floorplan check ran on the stitched global placement, which is its
default, not on the routed database. There the item ``halo_cells`` is skipped,
because 13 cells still lie over a macro until legalization, so the halos are
held by the cut rows alone. CI runs the same check on the same database.


Not run
=======

- The sign-off's equivalence compares the netlists with ``scan_en`` low only and
  leaves the scan outputs out, so scan shift is checked by ``make scan-sim``
  alone. Its crossing search leaves out ``scan_shift``.
- ``make bench-depths`` is neither in ``make signoff`` nor in CI, and runs only
  when started by hand (last on commit 6f0b3aa, section Throughput).
- The sign-off and our own checks have run on the ECO stage's database only
  in T10, a build resumed at that stage from R10's (runs/, R10), not from a
  clean checkout.
- ``make bist-sim`` runs on a netlist only. On the RTL, BIST is run by the
  bench's ``+test=mbist``, which cannot plant a fault.
- The coverage exclusions at ``STAGE_DEPTH`` 2 and 3 are reached only by ``make
  bench-depths``, which measures no coverage.


Known gaps
==========

- The expiry of the last accepted time cannot be seen in a case of a few
  thousand cycles. Any legal event after an idle gap longer than ``DEAD`` is
  later than the last accepted time by more than ``DEAD``, so the idle-gap check
  in ``sync`` passes with or without the expiry. It only matters once ``now``
  has moved on by 2^25 cycles. Case ``dead`` catches an expiry that comes too
  early, not one that comes late or never.
- The cases keep away from the cycles where the specification leaves timing free
  or where the APB crossing adds uncertainty, so those details are checked only
  by the testbench's own runs and assertions, not against the model.
- The model does not cover resets, BIST or the APB crossing. Those runs check
  against the testbench's own predictions.
- The testbench's own runs give each port one deskew value, port 0 none. Case
  ``routing`` gives every port two complementary values, so every deskew bit is
  seen set and clear, but each adder sees only those two values on that input.
- ``make scan-sim``, ``make clock-report`` and ``make pin-order-check`` have no
  recorded run on a bad input.
- The floorplan check holds the stitched global placement, not the routed
  database, to the floorplan rules.
- ``make handoff-check`` prints the count of drivers that the slow SPEF leaves
  unannotated (1,083 on R7's views) and judges none of them. A probe of R7's
  views by hand found that every one of them drives no load: 19 input ports
  and 1,064 buffers and inverters whose outputs are open (every 25th of them,
  sampled by name, is one of the tree's ``clkload`` dummy loads). The check
  itself would pass a loaded driver without parasitics.
