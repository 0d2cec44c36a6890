================================
Dornie-TMX ports and registers
================================

Dornie-TMX has twelve event ports on its west edge, eight trigger outputs on its
east edge, the vector bus from its north edge to its south edge and an APB slave
on its south edge. Everything seen at these ports is given here. The behaviour
behind them, with its cycle counts, is given in the *Dornie-TMX specification*.


Ports
=====

Port p of an event field sits at bits ``[p*w +: w]`` and output k of a trigger
field at ``[k*w +: w]``, with w the width of one port's or output's slice. The
budgets are external delays against the port's clock in the ``func`` and
``mbist`` modes, and the specification's section on timing budgets says where
they are counted from. In ``scan_shift`` the same delays apply against the 40 ns
clocks. Every input is driven by ``sg13g2_buf_4`` and every output loads 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 17 46

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 7.0 ns period
     - Main clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - 3.5 ns to each synchronizer
     - Main reset, active low. Goes only to ``u_rst_sync_main`` and
       ``u_rst_sync_main_to_apb``.
   * - ``pclk``
     - in
     - 1
     -
     - 20.0 ns period
     - APB clock, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - 3.5 ns to each synchronizer
     - APB reset, active low. Goes only to ``u_rst_sync_apb`` and
       ``u_rst_sync_apb_to_main``.
   * - ``ev_valid``
     - in
     - 12
     - ``clk``
     - 3.8 ns in
     - Bit p: port p offers a record.
   * - ``ev_ready``
     - out
     - 12
     - ``clk``
     - 3.8 ns out
     - Bit p: port p takes a record at the end of this cycle if one is offered.
       Registered, independent of ``ev_valid``.
   * - ``ev_time``
     - in
     - 384
     - ``clk``
     - 3.8 ns in
     - Port p at ``[p*32 +: 32]``. Within the slice, bits 31:6 are the cycle and
       bits 5:0 the fine step.
   * - ``ev_code``
     - in
     - 96
     - ``clk``
     - 3.8 ns in
     - Port p at ``[p*8 +: 8]``. Event code, matched against ``MATCH``.
   * - ``ev_seq``
     - in
     - 96
     - ``clk``
     - 3.8 ns in
     - Port p at ``[p*8 +: 8]``. Sequence number, carried to the trigger's
       history record.
   * - ``ev_sync``
     - in
     - 1
     - ``clk``
     - 3.8 ns in
     - Restarts ``now`` at zero in the next cycle and discards every staged and
       scheduled event. A one-cycle pulse.
   * - ``trig_valid``
     - out
     - 8
     - ``clk``
     - 2.8 ns out
     - Bit k: output k fires in this cycle. Registered.
   * - ``trig_fine``
     - out
     - 48
     - ``clk``
     - 2.8 ns out
     - Output k at ``[k*6 +: 6]``. Fine step of the trigger, zero when
       ``trig_valid[k]`` is low. Registered.
   * - ``trig_code``
     - out
     - 64
     - ``clk``
     - 2.8 ns out
     - Output k at ``[k*8 +: 8]``. Code of the trigger, zero when
       ``trig_valid[k]`` is low. Registered.
   * - ``vec_in``
     - in
     - 144
     - ``clk``
     - 3.5 ns in
     - Vector bus from the pattern sequencer, north edge.
   * - ``vec_out``
     - out
     - 144
     - ``clk``
     - 3.5 ns out
     - ``vec_in`` delayed by exactly two ``clk`` cycles, south edge. No reset,
       so it passes through both resets and BIST.
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - 9 ns in
     - APB3 select.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - 9 ns in
     - APB3 enable, high in the access phase. Not read, since the bridge
       tracks the transfer from ``apb_psel`` and its own state.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 9 ns in
     - High for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 9 ns in
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 9 ns in
     - Write data. Bits 31:16 are not read, since no writable field is wider
       than 16 bits.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 9 ns out
     - Read data in the cycle that completes a read, zero in every other cycle.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 9 ns out
     - High for exactly the one cycle that completes a transfer.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 9 ns out
     - High with ``apb_pready`` when the transfer failed because of the main
       reset, low in every other cycle.
   * - ``scan_en``
     - in
     - 1
     -
     - case value in every mode
     - Scan enable of the inserted scan flops and test enable of every clock
       gate. 0 in ``func`` and ``mbist``, 1 in ``scan_shift``.
   * - ``mbist_en``
     - in
     - 1
     - async
     - 3.5 ns to ``u_mbist_sync``
     - Requests the BIST mode while high.
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - 3.5 ns out
     - The last BIST run completed. Registered, held until the next run or the
       main reset.
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - 3.5 ns out
     - Some macro failed in the current or last BIST run (the OR of the fail
       bits). Registered. It can rise during a run, before ``mbist_done``.
   * - ``scan_in_N``, ``scan_out_N``
     - in, out
     - 1 each
     - ``clk`` or ``pclk``
     - 10 ns each way, ``scan_shift`` only
     - Scan chain N, one clock domain per chain. Added by the flow, not in the
       RTL.

The pins are placed by edge. The west edge carries the event ports, port 0 at
the north, each port's pins together, with ``ev_sync`` between ports 5 and 6.
The east edge carries output k's trigger pins at the level of its calendar's
channel, output 0 at the north. The north edge carries ``vec_in`` and the south
edge ``vec_out``, both in the vector strip, with APB, clocks, resets, test and
scan pins in the middle of the south edge.

Event ports
-----------

- A record is taken at a rising edge at which ``ev_valid[p]`` and ``ev_ready[p]``
  are both high. The source holds ``ev_valid[p]`` and the port's slices of
  ``ev_time``, ``ev_code`` and ``ev_seq`` until then. They are ignored while
  ``ev_valid[p]`` is low.
- Every record taken is either accepted or refused once, and counted in
  ``ACCEPTED[p]`` or ``REFUSED[p]``, unless ``ev_sync`` discards it first.
- ``ev_ready`` is low from the assertion of the main reset through the first
  cycle after the calendar sweep that follows it. It is low in the same way from
  the cycle after the BIST mode begins through the first cycle after the sweep
  that follows BIST.

Trigger outputs
---------------

- Output k fires at most once per cycle. A trigger is one cycle with
  ``trig_valid[k]`` high, and the receiver counts it. ``SENT[k]`` counts the same
  triggers.

APB
---

- The slave follows APB3 with wait states. A transfer has one setup phase and
  one or more access phases, and completes in the access cycle with
  ``apb_pready`` high. The master holds address, direction and write data from
  the setup phase to completion.
- Every transfer completes within 16 ``pclk`` cycles of its setup phase while
  both clocks run. The number of wait states is not fixed.
- A failed transfer has ``apb_pslverr`` high and read data zero, and leaves no
  effect, since the main reset clears every register. Transfers fail only
  because of the main reset, as the specification's section on resets states.


Registers
=========

All registers are 32 bits at byte addresses and live in the ``clk`` domain. The
reset values are those after the main reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 9 14 45

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544D_5801
     - 31:0 block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0001 while the sweep after reset runs
     - 0 sweep busy, 1 BIST mode (after its synchronizer), 2 BIST done, 3 BIST
       fail, 25:16 fail mask (bit i is macro i, calendars 0 to 7, then history
       banks 0 and 1)
   * - 0x008
     - ``LEAD``
     - RW
     - 17
     - 15:0 least lead in cycles, unsigned
   * - 0x00C
     - ``HORIZON``
     - RW
     - 1000
     - 15:0 greatest lead in cycles, unsigned
   * - 0x010
     - ``DEAD``
     - RW
     - 64
     - 15:0 dead time in fine steps, unsigned
   * - 0x014
     - ``NOW``
     - RO
     - counting
     - 25:0 ``now``
   * - 0x020
     - ``HIST_STATUS``
     - RO
     - 0x0004_0000
     - 8:0 fill count, 17:9 drain count, 18 draining bank released, 19 swap
       pending, 20 index of the filling bank
   * - 0x024
     - ``HIST_CTRL``
     - WO, reads 0
     - 0
     - 0 swap request, 1 release the draining bank (write 1 to act)
   * - 0x028
     - ``HIST_MISSED``
     - RO
     - 0
     - 31:0 releases missed by the logger
   * - 0x100 + 0x10 p
     - ``DESKEW[p]``
     - RW
     - 0
     - 15:0 deskew of port p in fine steps, signed
   * - 0x104 + 0x10 p
     - ``ACCEPTED[p]``
     - RO
     - 0
     - 31:0 records accepted on port p
   * - 0x108 + 0x10 p
     - ``REFUSED[p]``
     - RO
     - 0
     - 31:0 records refused on port p
   * - 0x10C + 0x10 p
     - ``FLAGS[p]``
     - W1C
     - 0
     - 0 late, 1 beyond the horizon, 2 within the dead time, 3 no route (sticky)
   * - 0x200 + 0x20 k
     - ``INPUT_MASK[k]``
     - RW
     - 0
     - 11:0 bit p lets port p reach output k
   * - 0x204 + 0x20 k
     - ``MATCH[k]``
     - RW
     - 0
     - 7:0 code value, 15:8 code mask
   * - 0x208 + 0x20 k
     - ``OFFSET[k]``
     - RW
     - 0
     - 15:0 path offset of output k in fine steps, signed
   * - 0x20C + 0x20 k
     - ``SENT[k]``
     - RO
     - 0
     - 31:0 triggers fired by output k
   * - 0x210 + 0x20 k
     - ``WINDOW_DROPS[k]``
     - RO
     - 0
     - 31:0 inserts dropped by the window guard
   * - 0x214 + 0x20 k
     - ``OVERFLOWS[k]``
     - RO
     - 0
     - 31:0 inserts dropped because both entries were taken
   * - 0x218 + 0x20 k
     - ``MERGES[k]``
     - RO
     - 0
     - 31:0 inserts merged into an entry
   * - 0x800 to 0xFFF
     - ``HIST_WINDOW``
     - RO
     - none
     - Word ``(a - 0x800) >> 3`` of the draining bank, bits 31:0 at byte
       offset 0 and bits 63:32 at byte offset 4

Here p runs from 0 to 11 and k from 0 to 7.

- Every other address reads zero, and a write to it is ignored. Writes to RO
  registers and to the window are ignored too. All of these complete OKAY.
- Bits outside a register's fields read zero and are ignored on a write. The
  signed fields read back as written, without sign extension.
- The counters are 32 bits, wrap, and are cleared only by the main reset.
  ``WINDOW_DROPS`` counts at the end of the cycle after the insert read, and
  ``MERGES`` and ``OVERFLOWS`` at the end of the cycle after the insert write, so
  counter reads are exact once traffic is idle.
- A write takes effect from the cycle after the main side performs it. A read
  returns the value in the cycle the main side performs it, before that cycle's
  update. A window read is issued to the bank in that cycle.
- A write of 1 to a ``HIST_CTRL`` or ``FLAGS`` bit acts once. A 0 does nothing.
- After the main reset every ``INPUT_MASK`` is zero, so every record is refused
  for no route until software routes the ports. ``MATCH`` at zero matches every
  code.
- Reads of the window return exact data only for words below the drain count
  while the draining bank is unreleased. Other words hold old data.


Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as follows.
Each line gives the outcome once, and the specification gives the cycle counts
behind it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - Two or more columns grant one port's head in the same slot.
     - Every granting column takes the record. The port clears all those pending
       bits in one cycle and pops the head if none is left.
   * - Two or more ports want one column in the same slot.
     - The column grants one of them by round robin, starting after the port last
       granted (port 0 first after the main reset and after ``ev_sync``). The
       others keep requesting.
   * - Two inserts into one calendar in one slot.
     - Cannot happen. A column grants one record per slot.
   * - An insert meets an entry with the same cycle in slot in its word.
     - Merge. The smaller fine step wins with its code, sequence number and
       port, and on equal fine steps the entry already in the word keeps its
       own. The merged bit is set and ``MERGES[k]`` counts one.
   * - An insert meets a word whose two entries are valid for other cycles.
     - Overflow. The word is written back unchanged and ``OVERFLOWS[k]`` counts
       one.
   * - Inserts into one word in consecutive slots.
     - Each insert read sees the previous slot's insert write. The order of
       arrival decides only ties on the fine step.
   * - An insert against the prefetch, clear or fire of the same word.
     - Cannot happen. The window guard keeps inserts at slots ``n + 2`` to
       ``n + 255``.
   * - Several outputs fire in one cycle.
     - All fire. The logger takes one release by rotating priority, starting
       after the output taken last, and ``HIST_MISSED`` counts each of the others.
   * - A release while the filling bank is full and the draining bank is
       unreleased.
     - Missed and counted.
   * - A swap and a release logged in the same cycle.
     - The release is written at word 0 of the new filling bank.
   * - A swap against a release request (a release written in the cycle in which
       a swap happens).
     - The swap goes ahead and the new draining bank is unreleased. The release
       has no effect, because a swap needs the old draining bank released
       already.
   * - A swap request in the cycle of a swap.
     - Taken by that swap. No swap stays pending.
   * - A swap request while the draining bank is unreleased.
     - Stays pending. Logging goes on into the filling bank, and the swap
       happens in the cycle after the release.
   * - A release while the draining bank is already released.
     - No effect.
   * - ``HIST_CTRL`` written with both bits set.
     - The release acts at once and the swap follows in the next cycle.
   * - A window read against a swap.
     - A swap needs the draining bank released, so a read of an unreleased bank
       never meets one and returns exact data. A read after the release may meet
       a swap or a logger write on that bank. It completes OKAY with data that is
       not specified.
   * - A window read while BIST owns the macros (BIST mode or BIST engine
       active), or a ``HIST_CTRL`` write in the BIST mode.
     - The read issues no bank read and completes OKAY with zero data. The write
       has no effect, since the history is held cleared.
   * - An APB access against a counter update in the same cycle.
     - A read returns the value before the update. The update is never lost.
   * - A W1C write against a flag set in the same cycle.
     - The flag stays set. Other bits written with 1 are cleared.
   * - A configuration write against a judge, deskew or offset add that uses it
       in the same cycle.
     - The stage uses the old value, and the new one from the next cycle. Each
       stage uses the value in force in its own cycle (``DESKEW`` in c2,
       ``LEAD``, ``HORIZON``, ``DEAD``, ``INPUT_MASK`` and ``MATCH`` in c3,
       ``OFFSET`` in c8), so a record in flight can see an old value at one stage
       and a new one at a later stage. A judged record keeps its target set.
   * - An acceptance against the expiry of the port's last accepted time in the
       same cycle.
     - The acceptance wins and the last accepted time is valid.
   * - Two records judged in consecutive cycles on one port.
     - The second sees the first's acceptance.
   * - ``LEAD`` greater than ``HORIZON``.
     - Every record is refused, as late when ``d < LEAD`` and as beyond the
       horizon otherwise (d as in the specification's Judge section).
   * - A handshake and a pop on one port in the same cycle.
     - The credit count takes both, and ``ev_ready`` in the next cycle reflects
       the result.
   * - R3 holds an accepted record while the FIFO is full and pops in the same
       cycle.
     - The record enters the FIFO in that cycle.
   * - ``ev_sync`` against an APB transfer in flight.
     - The transfer completes OKAY and is performed normally. ``NOW`` read after
       the sync shows the restarted count.
   * - ``ev_sync`` against event handshakes.
     - Records taken in the cycle before ``ev_sync``, in the ``ev_sync`` cycle
       and in the next are discarded and counted nowhere.
   * - ``ev_sync`` against triggers due around it.
     - A trigger due in the ``ev_sync`` cycle or the next fires. None fires
       after that until new events are scheduled.
   * - ``ev_sync`` against a sweep in progress.
     - The sweep starts again at word 0.
   * - ``ev_sync`` against the history, counters and configuration.
     - None of them is touched.
   * - ``mbist_en`` rising against traffic.
     - Staged records wait and are judged by the window guard after BIST.
       Records between grant and calendar write are lost uncounted, and the
       calendars' contents are lost.
   * - ``mbist_en`` rising against the sweep.
     - BIST takes the macros and the sweep stops. A full sweep runs after BIST.
   * - ``mbist_en`` falling before the run ends.
     - The run stops. ``mbist_done`` stays low and the fail bits keep what was
       found.
   * - The main reset against an APB transfer.
     - As the specification's section on resets states. When the acknowledge
       and the main-reset indicator are first seen in the same ``pclk`` cycle,
       the reset wins and the transfer fails.
   * - The APB reset against a write in flight.
     - The write is performed whole or not at all.
   * - An APB access during the calendar sweep.
     - Performed normally.
