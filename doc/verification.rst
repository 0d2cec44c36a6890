=======================
Dornie-TMX verification
=======================

Dornie-TMX is checked at its ports by one self-checking testbench,
``tb/dornie_tmx_tb.sv``, with eleven runs. Six runs generate their own traffic
and predict the result in the testbench. Five replay directed cases that a
reference model wrote beforehand, and compare every handshake, trigger, counter
and history word with what the model expects. The model and the cases are
written from the *Dornie-TMX specification* and *Dornie-TMX ports and
registers*, not from the RTL.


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
least 200 cycles after each ``A`` line in which nothing that the write changes
is judged, fired or logged, so the crossing latency of the write does not change
the result.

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
seconds. Every run also checks the two RTL assertions, ``phase_table`` in
``tmx_output`` and ``staging_keeps_record`` in ``tmx_port``. All eleven runs
passed under ``signoff run --only bench``.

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
       taken.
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
``DESKEW[1]`` is +130 and ``DESKEW[3]`` -70. The run ends at cycle 1,300 with 26
events and 16 triggers.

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
1, 2 and 3, and ``+test=workload`` and ``+test=depth_pattern`` each printed
2,000 at every depth.


Known gaps
==========

- The expiry of the last accepted time cannot be seen in a case of a few
  thousand cycles. Any legal event after an idle gap longer than ``DEAD`` is
  later than the last accepted time by more than ``DEAD``, so the idle-gap check
  in ``sync`` passes with or without the expiry. It only matters once ``now``
  has moved on by 2^25 cycles.
- The cases keep away from the cycles where the specification leaves timing free
  or where the APB crossing adds uncertainty, so those details are checked only
  by the testbench's own runs and assertions, not against the model.
- The model does not cover resets, BIST or the APB crossing. Those runs check
  against the testbench's own predictions.
