========================
Dornie-TMX specification
========================

Dornie-TMX is the trigger matrix of one tester site. Twelve event ports take
timed event records from the site's sources, digitizers and pattern sequencers.
A 12-by-8 crossbar routes each record to the trigger outputs that want it, and
each of the eight outputs keeps its triggers in a calendar held in its own
256x64 SRAM and fires them at their exact cycle and fine step. Two more 256x64
SRAMs keep a history of fired triggers for software. The block also carries the
pattern sequencer's 144-bit vector bus from its north edge to its south edge
through two register stages.

Dornie-TMX is one flat level, ``dornie_tmx``, in IHP SG13G2. The main clock
``clk`` runs at 143 MHz (7.0 ns) and the APB clock ``pclk`` at 50 MHz,
asynchronous to it. The ports and registers are listed in *Dornie-TMX ports and
registers*, which also gives the outcome wherever two requests meet on one
address or resource.


Time and slots
==============

- Site time is 32 bits. Bits 31:6 are the cycle number and bits 5:0 the fine
  step, in 1/64 of a cycle.
- The timebase counts ``now``, the 26-bit number of the current cycle, up by one
  every cycle.
- A slot is four cycles. The full slot number is ``now[25:2]`` (24 bits) and the
  phase is ``now[1:0]``, common to all outputs. A calendar is addressed by the
  low eight bits of the slot number, so its 256 words cover 1,024 cycles.
- Cycle numbers are compared as signed 26-bit differences, slot numbers as
  signed 24-bit differences and whole times as signed 32-bit differences, so the
  wrap of ``now`` needs no special case.

We say that a step happens in cycle *t* when the logic decides it during *t* and
registers it at the rising edge that ends *t*. An SRAM access in cycle *t* has its
command on the macro pins during *t*, and the macro takes it at the edge that
ends *t*.

The timebase also drives ``hold``. It is high in every cycle in which the
calendar sweep, the BIST mode or the BIST engine is active, and in the one cycle
between the end of BIST and the sweep that follows it. While ``hold`` is high the
columns grant nothing and the outputs issue no functional SRAM command.
``ev_ready`` and ``trig_valid`` are low in every cycle that follows a cycle with
``hold`` high. The ports keep judging and staging the records that they already
hold, and a grant that returns during ``hold`` still clears its pending bit.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - module
     - instances
     - function
   * - ``dornie_tmx``
     - top
     - ports and wiring only
   * - ``tmx_timebase``
     - ``u_timebase``
     - ``now``, phase, ``ev_sync`` handling, sweep control, ``hold``
   * - ``tmx_port``
     - ``g_port[p].u_port``, p = 0 to 11
     - input register, deskew add, judge, route match, staging FIFO, counters
   * - ``tmx_xbar_column``
     - ``g_column[k].u_column``, k = 0 to 7
     - 12-way round-robin arbiter, 12:1 mux of 48 bits, grant return
   * - ``tmx_output``
     - ``g_output[k].u_output``
     - offset add, window guard, calendar read-modify-write with merge, prefetch,
       clear, fire, counters
   * - ``tmx_adder``
     - ``u_deskew_adder`` in each port
     - 32-bit deskew add
   * - ``tmx_add_sub``
     - ``u_time_to_now``, ``u_judged_difference``, ``u_last_difference`` in
       each port
     - ``a + b - c`` in 32 bits: one carry-save level and one carry chain
   * - ``tmx_less``
     - ``u_late``, ``u_beyond``, ``u_judged_dead``, ``u_last_dead`` in each
       port
     - signed comparison ``a < b``
   * - ``tmx_expiry``
     - ``u_expiry`` in each port
     - whether the signed difference ``now - since`` is at least a limit
   * - ``tmx_counter``
     - two in each port, four in each output, ``u_missed_counter`` in the
       history
     - 32-bit event counter
   * - ``tmx_sram``
     - ``g_calendar[k].u_calendar``, ``u_history_bank_0``, ``u_history_bank_1``
     - wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (instance ``u_macro``)
   * - ``tmx_history``
     - ``u_history``
     - release logger, two banks filled and drained in turn, missed count, window
       reads
   * - ``tmx_regfile``
     - ``u_regfile``
     - main-domain registers, address decode and the main side of the APB
       handshake
   * - ``tmx_apb_bridge``
     - ``u_apb_bridge``
     - APB slave in the ``pclk`` domain and its side of the handshake
   * - ``tmx_mbist``
     - ``u_mbist``
     - March C- over the ten macros through their BIST ports
   * - ``tmx_vector_stage``
     - ``u_vec_stage_north``, ``u_vec_stage_south``
     - one 144-bit register stage of the vector bus, no reset
   * - ``tmx_reset_sync``
     - ``u_rst_sync_main``, ``u_rst_sync_apb``, ``u_rst_sync_main_to_apb``,
       ``u_rst_sync_apb_to_main``
     - asynchronous assert, two-flop release
   * - ``tmx_sync``
     - ``u_mbist_sync``, handshake and reset-indicator synchronizers
     - two-flop synchronizer
   * - ``tmx_clock_gate``
     - several
     - wrapper of ``sg13g2_slgcp_1``, test enable from ``scan_en``

The adder and the counters are units of their own because synthesis maps each
unit for speed only on its longest path. Inside a larger unit they became ripple
chains (runs P7 and P10).

The SRAM wrapper ties ``A_DLY`` high, ``A_BM`` and ``A_BIST_BM`` to all ones and
``A_BIST_CLK`` to ``clk``. Every write is a whole word. Clock gates serve
register groups that load rarely (configuration registers, FIFO entries and the
fire registers).

The sizing parameter is ``STAGE_DEPTH``, the depth of each port's staging FIFO,
legal from 1 to 3 and set to 1 in the RTL. The outputs limit the throughput, so
the depth changes area only. The credit rule below is what makes this true.


Data path
=========

We number the cycles of one record from c1, the cycle at whose end its port
completes the valid/ready handshake (``ev_valid`` and ``ev_ready`` both high). A
record that is later refused also completes the handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 72

   * - cycle
     - phase
     - unit
     - step
   * - c1
     - any
     - port
     - R1 takes time, code and sequence number.
   * - c2
     -
     - port
     - Deskew. ``t' = time + DESKEW[p]`` (sign-extended fine steps, modulo
       2^32) is registered in R2.
   * - c3
     -
     - port
     - The judge compares ``t'`` with ``now`` of this cycle and forms the target
       set. The verdict is registered in R3 and counted.
   * - c4
     -
     - port
     - An accepted record enters the staging FIFO with its pending mask equal to
       the target set. A refused record leaves.
   * - c5
     -
     - port
     - The FIFO head is registered as the port's request ``req[7:0]`` (pending
       mask) and record ``rec[47:0]`` (time ``t'`` in 47:16, code in 15:8,
       sequence number in 7:0).
   * - c6
     - 1
     - column
     - The column arbitrates and registers the granted record, its port number
       and a one-hot grant.
   * - c7
     - 2
     - output, port
     - The output's input register takes the record. The port's grant-return
       register takes the grant.
   * - c8
     - 3
     - output, port
     - ``target = t' + OFFSET[k]`` (sign-extended fine steps, modulo 2^32). The
       full target slot is ``S = target[31:8]`` and ``S[7:0]`` is registered at
       the SRAM address. The port clears the granted pending bit and pops the
       head when its mask is empty.
   * - c9
     - 0
     - output
     - Insert read of word ``S[7:0]``. The window guard judges the insert.
   * - c10
     - 1
     - output
     - The read register at the pin edge takes ``A_DOUT``. (The command on the
       pins in this cycle is the prefetch read.)
   * - c11
     - 2
     - output
     - The merged word runs from the read register to ``A_DIN`` and is written
       to word ``S[7:0]``.

The phases of c6 to c11 are fixed, because a column arbitrates only in phase 1.
When c5 is not a phase-0 cycle, the request waits in its register for
``w = (2 - now_c3) mod 4`` cycles, where ``now_c3`` is ``now`` in c3, and the
steps of c6 to c11 each happen ``w`` cycles later. Without contention, that is
for a record that finds its port's FIFO empty and its column free, the write
therefore lands at most 3 cycles after c11, no later than c14, the fourteenth
cycle counted from the handshake.

Staging and credits
-------------------

- R1, R2 and R3 are elastic. Each advances when the stage after it is empty or
  advancing, so a gap closes even while the FIFO is full. R3 moves into the
  FIFO only when the FIFO has room or pops in the same cycle. A refused record
  leaves R3 at the end of c4 whatever the FIFO holds.
- When the FIFO is full a record waits in R1 or R2. It is judged in the cycle in
  which it moves from R2 to R3, against ``now`` of that cycle, so c3 can be later
  than c1 + 2.
- The port's credit count is the number of records in R1, R2, R3 and the FIFO,
  at most ``STAGE_DEPTH + 3``. ``ev_ready`` is a register. Outside the main
  reset it is high in a cycle exactly when ``hold`` was low in the cycle before
  and the count left at the end of that cycle is below ``STAGE_DEPTH + 3``. It
  never depends on ``ev_valid``.
- A handshake never finds R1 holding a record that does not advance in that
  cycle, and no accepted record is lost in staging. The assertion
  ``staging_keeps_record`` in ``tmx_port`` checks the first, and the testbench's
  prediction of every trigger checks the second.
- One credit comes back every two slots. A record taken in c1 that does not
  wait pops at the end of c8, and its credit serves a handshake in c9. At
  ``STAGE_DEPTH`` 1 a port still has four credits, which is more than the one
  record per slot that its columns can take.

Crossbar
--------

- The head's request reaches every wanted column through the port's request
  register. All eight columns arbitrate in the same phase, so a record that wants
  several outputs can be granted by several columns in one slot or in different
  slots.
- A column grants one port per slot by round robin. Priority starts at the port
  after the one last granted. After the main reset and after ``ev_sync`` it
  starts at port 0. A column grants nothing while ``hold`` is high.
- The grant register is high for exactly one cycle. It returns to the port
  through one more register, the port clears that pending bit one cycle later,
  and the next head's request is in the request register by the next phase-1
  cycle. A port is therefore granted at most once per column per slot, and pops
  at most one record per slot.

Judge
-----

With ``d = t'[31:6] - now`` as a signed 26-bit number, the judge refuses the
record for the first of these reasons that holds:

1. late, if ``d < LEAD``,
2. beyond the horizon, if ``d > HORIZON``,
3. within the dead time, if the last accepted time is valid and the signed
   32-bit difference ``t' - last`` is below ``DEAD`` (an earlier time than the
   last accepted one gives a negative difference and is refused here),
4. no route, if the target set is empty.

Bit k of the target set is set when bit p of ``INPUT_MASK[k]`` is set and
``(code & mask) == (value & mask)`` with the value and mask of ``MATCH[k]``.
``LEAD``, ``HORIZON`` and ``DEAD`` are unsigned. A refusal adds one to
``REFUSED[p]`` and sets its reason's bit in ``FLAGS[p]``. An acceptance adds one
to ``ACCEPTED[p]``, sets ``last = t'`` and makes it valid. Both take effect at
the end of the judge cycle, so the next judge on the port sees them.

The last accepted time is made invalid by the main reset, by ``ev_sync``, and
one cycle after a cycle in which the signed 32-bit difference
``{now, 6'b0} - last`` is at least ``DEAD`` and no record was accepted. A long
idle gap or a restart of ``now`` therefore never blocks a port. The extra cycle
is never seen, because an expired time lies more than ``DEAD`` before any time
that is not late, except where the difference wraps after 2^25 cycles.

The two subtractions are made as the record enters the deskewed stage, so the
judge cycle only compares. The cycle difference is taken against ``now`` of the
following cycle and counts down by one in every cycle that the record waits. The
difference to the last accepted time is taken against the record judged in the
same cycle when that record is accepted. The ports and the outputs compare
against their own register copies of ``now``, one cycle old, so the wire from
the timebase has a cycle of its own. No record is judged in the flush cycle,
the one cycle in which a copy does not equal ``now - 1``.

Each of these subtractions and comparisons is a unit of its own
(``tmx_add_sub``, ``tmx_less``, ``tmx_expiry``), as the deskew add is
(``tmx_adder``). Synthesis maps each unit for its own best delay and then
recovers area on every path shorter than the unit's longest, so that inside
the port the carry chains became ripple chains; they were the worst paths at
sign-off (trial T27: ``last_time`` to ``last_expired`` -0.144 ns, and the
enables of the accept and refuse clock gates). The dead-time test compares
both registered differences with ``DEAD`` and chooses between the two results,
so that no multiplexer stands ahead of a carry chain. The port computes what
it computed before: ``scripts/port_equiv.sh`` proves it against the port of
commit a509223 with Yosys's equivalence passes (runs/, R13).


Lead and the write bound
========================

The lead is the least distance, in cycles, between ``now`` at the judge and the
cycle of ``t'`` for which the trigger is still written in time. We derive it for
zero offsets and then add what queueing and negative offsets cost.

1. The judge runs in c3 at ``now = N``.
2. The request is in the request register from ``N + 3``. The column grants in
   the first phase-1 cycle at or after ``N + 3``, which is ``N + 3 + w`` with
   ``w = (2 - N) mod 4``.
3. The insert read comes three cycles after the grant, in phase 0, at
   ``R = N + 6 + w``, which is at most ``N + 9``. The write follows at ``R + 2``,
   at most ``N + 11``.
4. The window guard takes target slots from ``n + 2``, where ``n = R / 4`` is the
   slot firing at ``R``. The target cycle must therefore be at least ``R + 8``.
5. In the worst phase ``R = N + 9``, so the target cycle must be at least
   ``N + 17``. The lead judged from the judge cycle is 17 cycles. Counted from
   the handshake cycle c1 = ``N - 2`` it is 19 cycles.

.. list-table::
   :header-rows: 1

   * - ``N mod 4``
     - grant
     - insert read
     - write
     - least target cycle
     - least ``d``
   * - 0
     - N+5
     - N+8
     - N+10
     - N+16
     - 16
   * - 1
     - N+4
     - N+7
     - N+9
     - N+15
     - 15
   * - 2
     - N+3
     - N+6
     - N+8
     - N+14
     - 14
   * - 3
     - N+6
     - N+9
     - N+11
     - N+17
     - 17

Further delays add to this:

- Each record ahead of it in its port's FIFO adds at most one slot (4 cycles),
  because a port pops one record per slot.
- Each port granted ahead of it at its column adds one slot. Under full
  contention a column serves twelve ports in twelve slots.
- A negative output offset moves the target earlier by ``ceil(-OFFSET[k] / 64)``
  cycles at most.
- A negative port deskew moves ``t'`` earlier than the time the source sent by
  ``ceil(-DESKEW[p] / 64)`` cycles at most. ``LEAD`` is judged on ``t'``, so this
  part counts only in the lead promised to test programs.

``LEAD`` resets to 17, the least value with zero offsets and no contention.
Software sets it to 17, plus 4 for each slot of queueing that it allows, plus the
largest negative output offset in whole cycles. The lead that a test program must
give, counted from the handshake in the time it sends, is ``LEAD + 2`` plus the
port's negative deskew in whole cycles. A record that is held in R1 or R2 because
its FIFO is full is judged later than c3, which can only make it late, never
early.

A record queued behind another shows the added slot. Port 0 takes A for
output 0 in cycle 1 and B for output 1 in cycle 2, with nothing else active. A
is granted in cycle 9 and pops in cycle 11, and B is granted in cycle 13 and
written in cycle 18, within one slot of its own 14-cycle bound (cycle 15).


Window guard
============

The guard judges each insert in the cycle of its insert read (c9), with ``n``
the full number of the slot firing in that cycle. It takes the insert when the
signed 24-bit difference ``S - n`` is from 2 to 255. Any other insert is dropped
and adds one to ``WINDOW_DROPS[k]``, and the calendar is not written in that
slot. An insert that ``hold`` cuts off before its write is dropped without being
counted, so ``WINDOW_DROPS`` counts only inserts judged with ``hold`` low. An
insert whose write was decided before ``hold`` rose is still written and counted,
and the sweep that follows erases it.

An insert into slot ``n + 1`` would be missed by the prefetch and erased by the
clear, which is why the window starts at ``n + 2``. Full slot numbers with a
signed difference make sure that a late insert is never written into the next
revolution and a far one never fires early. A far drop cannot happen while
``HORIZON`` plus ``ceil(OFFSET[k] / 64)`` is at most 1,029 cycles, because the
insert read falls in phase 0 at least 6 cycles after the judge.


Calendar
========

Each output makes exactly these SRAM accesses in every slot while ``hold`` is
low, with ``n`` the slot firing now.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - phase
     - command
     - when
   * - 0
     - insert read of word ``S[7:0]``
     - when a record was in c8 in the cycle before, with ``hold`` low
   * - 1
     - prefetch read of word ``(n + 1)[7:0]``
     - always
   * - 2
     - insert write of word ``S[7:0]``
     - when the guard took the insert, also on an overflow
   * - 3
     - clear write of zero to word ``(n + 1)[7:0]``
     - always

Each command is decided in the cycle before and registered at the macro pins.
The assertion ``phase_table`` in ``tmx_output`` checks the table in every cycle
that follows a cycle with ``hold`` low, except the flush cycle after ``ev_sync``.
There the phase restarts at 0 while the pins still carry the command decided for
the old phase, which can be a clear write. The sweep that follows rewrites that
word.

The insert read of slot ``s`` always sees the insert write of slot ``s - 1``, so
consecutive inserts into one word need no bypass. The window keeps inserts away
from the words being prefetched, cleared and fired. The macro takes one command
at every clock edge, so the merged word must reach ``A_DIN`` in the cycle after
the read is registered. ``A_DIN`` is therefore driven from the read register
through the merge logic with no register in between. It is the one SRAM input
that is not registered at the pin edge. ``A_WEN`` and ``A_MEN`` follow the phase
and are registered.

A calendar word holds two 32-bit entries, entry 0 in bits 31:0 and entry 1 in
bits 63:32.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:29
     - cycle in slot, ``target[7:6]``
   * - 28:23
     - fine step, ``target[5:0]``
   * - 22:15
     - code
   * - 14:7
     - sequence number
   * - 6:3
     - source port
   * - 2
     - merged
   * - 1:0
     - zero

An insert is merged, placed or dropped:

- If a valid entry (entry 0 checked first) has the same cycle in slot, the insert
  merges into it. When the new fine step is smaller, the entry takes the new fine
  step, code, sequence number and port. Otherwise it keeps its own. Its merged
  bit is set either way and ``MERGES[k]`` counts one.
- Otherwise the insert takes the first free entry, entry 0 before entry 1, with
  its merged bit clear.
- Otherwise both entries are valid with other cycles, the insert is an overflow,
  ``OVERFLOWS[k]`` counts one and the word is written back unchanged.

Merging means that an output never holds two triggers for one cycle.


Fire
====

The prefetched word of slot ``n + 1`` is registered at the end of phase 2 and
fired from registers during slot ``n + 1``. Each valid entry fires in cycle
``4(n + 1) + cycle in slot``. In that cycle ``trig_valid[k]`` is high and
``trig_fine`` and ``trig_code`` carry the entry's fine step and code. In every
other cycle all three are zero. All are driven from registers.

End to end, an event that is accepted on port p and routed to output k fires in
cycle ``(time + DESKEW[p] + OFFSET[k]) >> 6`` with fine step
``(time + DESKEW[p] + OFFSET[k]) & 63``, modulo 2^32, unless it is dropped,
merged away or overflows.

Each fired trigger adds one to ``SENT[k]`` and is passed to the history as a
release in the next cycle. The receivers' own trigger counts can be checked
against ``SENT``, in the way the trigger manager of *Readout Control Unit of the
Front End Electronics for the ALICE Time Projection Chamber* (section III.C)
compares the number of triggers received by the control unit with that received
by the front-end chips.


History
=======

Each release is logged as one 64-bit record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - release cycle, ``now`` in the cycle the trigger fired
   * - 31:26
     - fine step
   * - 39:32
     - code
   * - 47:40
     - sequence number
   * - 51:48
     - source port
   * - 54:52
     - output
   * - 55
     - merged
   * - 63:56
     - zero

The logger takes at most one release per cycle. It picks by rotating priority
over the eight outputs, starting after the output taken last (output 0 first
after the main reset). Every other release in that cycle is missed and adds one
to ``HIST_MISSED``.

Two banks take turns, one filling while software drains the other, in the way
the two memory banks of the readout control unit in *Readout Control Unit of the
Front End Electronics for the ALICE Time Projection Chamber* (section IV) build
one event while the previous one is sent. The state is the filling bank F (0
after reset), its fill count (0 to 256), the drain count of the other bank D, a
released flag for D (set after reset) and a pending swap request.

- A logged record is written at word ``fill count`` of F, and the count goes up.
- A swap happens in a cycle in which D is released and F is full or a swap is
  pending. D becomes the old F with its fill count as drain count, F becomes the
  old D with a fill count of zero, D is unreleased and the pending request is
  cleared. A release logged in the swap cycle is written at word 0 of the new F,
  whose fill count then becomes 1.
- A swap request written while D is unreleased stays pending, and logging goes on
  into F meanwhile.
- Logging stops, and every release is missed, only while F is full and D is
  unreleased.
- Software reads D through the 2 KB window and then releases it by a register
  write. Words of D at and above its drain count hold old data.
- In every cycle of the BIST mode the history is held cleared. The fill and drain
  counts are zero, D is released and no swap is pending, and F keeps its index.
  Releases in that time are missed and ``HIST_CTRL`` writes have no effect. The
  banks still hold March data afterwards, but no record of it is presented,
  because both counts are zero.
- ``ev_sync`` does not touch the history.


Register access and the APB crossing
====================================

Every configuration and status register lives in the ``clk`` domain.
``tmx_apb_bridge`` runs on ``pclk`` and passes each APB transfer across by a
four-phase request/acknowledge handshake.

1. The bridge takes the transfer's address, direction and write data into flops
   without reset and raises its request.
2. The request crosses through a ``tmx_sync``. In the cycle in which the main
   side sees it, the main side takes the held address, direction and data into
   its own flops, and it performs the access in the next cycle. A register read
   takes one more cycle, in which the word of each unit is already registered and
   only the unit is chosen, since the counters lie across the whole die. A window
   read waits three cycles after the access for the bank (pin register, macro and
   read register).
   The main side takes the read data into flops without reset and raises its
   acknowledge.
3. The acknowledge crosses through a ``tmx_sync``. The bridge completes the
   transfer with ``apb_pready`` for one cycle and the held read data, and drops
   its request.
4. The main side drops its acknowledge when it sees the request low. The bridge
   starts no new handshake until it sees the acknowledge low.

Address, data and direction are stable while the request is high, and the read
data while the acknowledge is high, so the held data flops need no synchronizer.
They have no reset, so that neither domain's reset can change data that the other
is about to take. The register map, its access rules and the bound on wait
states are in *Dornie-TMX ports and registers*.

Each domain's reset reaches the other domain through a ``tmx_reset_sync`` and
then a ``tmx_sync`` before any logic uses it (``u_rst_sync_main_to_apb`` on
``pclk``, ``u_rst_sync_apb_to_main`` on ``clk``). The logic in the other domain
therefore sees a reset indicator that changes only at its own clock edges. We
call these the main-reset indicator in the ``pclk`` domain and the APB-reset
indicator in the ``clk`` domain.


Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. Each enters its own
domain through a ``tmx_reset_sync``, asserted at once and released at the second
rising edge of that domain's clock. A reset must be held low for at least two
``pclk`` cycles (40 ns). Both clocks run at their specified periods while either
reset is low and until 16 ``pclk`` cycles after it rises.

Main reset alone
----------------

- The main domain is cleared. The timebase, ports, columns, outputs, history,
  BIST results and registers return to their reset values. ``ev_ready``,
  ``trig_valid``, ``mbist_done`` and ``mbist_fail`` are low from the moment the
  reset asserts. The vector stages have no reset and keep passing ``vec_in`` to
  ``vec_out``.
- In the first cycle after the internal reset is released ``now`` is 0. The
  calendar sweep runs in the cycles with ``now`` from 0 to 255. Because the pins
  are registered, word i of all eight calendars is written to zero in the cycle
  with ``now = i + 1``, so the last write falls in the first cycle with ``hold``
  low, before any functional command can reach the pins. ``ev_ready`` can first
  be high in the cycle with ``now = 257``.
- In the ``pclk`` domain the bridge ignores the acknowledge from the moment it
  sees the main-reset indicator. The table below gives the outcome of each
  transfer.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - transfer
     - outcome
   * - in flight, acknowledge seen before the main-reset indicator
     - OKAY, with its read data
   * - in flight, acknowledge not seen before the indicator (in the same cycle
       the indicator wins)
     - ``apb_pslverr``, read data zero
   * - begun while the bridge sees the indicator
     - ``apb_pslverr`` in its first access cycle, read data zero, nothing
       performed
   * - begun in the first ``pclk`` cycle after ``rst_n`` rises
     - ``apb_pslverr``, because the indicator falls at least three ``pclk``
       edges after ``rst_n`` rises
   * - begun after the bridge has seen the indicator fall and the acknowledge low
     - OKAY, performed normally (also during the sweep)

After its own reset the bridge sees the indicator two ``pclk`` edges after its
release, and a transfer begun before then gets ``apb_pslverr`` once it does, with
nothing performed.

A write that completes OKAY or with an error across a main reset leaves no trace,
since the reset clears every register. The bridge drops its request while it sees
the indicator and waits to see the acknowledge low before it starts a new
handshake.

APB reset alone
---------------

- The bridge is cleared. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
  low and the request drops. A transfer in flight is abandoned and never
  completes.
- The main domain keeps running. Traffic, triggers, history, counters and
  configuration are untouched.
- Once the main side sees the APB-reset indicator it starts no access. An access
  that it had already started, because the request reached it before the
  indicator, is performed whole, since the held address and data have no reset.
  A write whose request was high when ``presetn`` asserted is therefore performed
  whole or not at all. The main side then drops its acknowledge and, after the
  indicator falls, waits to see the request low before it takes a new one.
- After ``presetn`` rises the bridge takes a transfer at the first edge at which
  it is out of reset and idle and sees ``apb_psel`` high, in the setup or an
  access phase. A transfer begun in the first ``pclk`` cycle after ``presetn``
  rises therefore completes OKAY and is performed normally, with more wait
  states.

No port accepts a transfer while the logic behind it is in reset. ``ev_ready`` is
low through the main reset and the sweep, and the bridge performs nothing while
either reset holds.


Event synchronization
=====================

``ev_sync`` is meant for site start-up. When it is high in the cycle with
``now = X``, the next cycle has ``now = 0`` and a registered flush pulse. The
flush clears every port's stages, FIFO, request, grant return, credits and last
accepted time, and restarts every column's round robin at port 0. ``hold`` is
high from the flush cycle, so a record already past its column never stays in a
calendar (see Window guard). The sweep then runs in the cycles with ``now`` from
0 to 255, as after a reset, and ``ev_ready`` can first be high at ``now = 257``.

- Records taken in the cycle before ``ev_sync``, in the ``ev_sync`` cycle and in
  the flush cycle are discarded and counted nowhere, and so is any older record
  still in R1 or R2 in the flush cycle. ``ev_ready`` can be high in the last two
  of those cycles and is low from the next.
- A record judged in the ``ev_sync`` cycle is counted and then discarded. No
  record is judged in the flush cycle.
- A trigger due in the ``ev_sync`` cycle fires. One due in the next cycle by the
  old count also fires, in the cycle with ``now = 0``, and its history record
  shows release cycle 0. No scheduled trigger fires after that.
- Counters, flags, configuration, the history and the BIST results are not
  touched. A register access in flight completes normally.
- ``ev_sync`` high for several cycles acts in each, and the sweep runs from the
  last.
- ``ev_sync`` during BIST restarts ``now`` and flushes as usual. The sweep after
  BIST clears the calendars.


Memory BIST
===========

``mbist_en`` is asynchronous. It passes through one ``tmx_sync`` (``u_mbist_sync``
on ``clk``) to become the BIST mode. The ports, outputs, sweep control, history
and the macros' BIST enables are driven only from registers after that
synchronizer, and the input is timed in every mode.

When the BIST mode rises in cycle M:

- ``hold`` is high from M, the history is held cleared and a sweep in progress
  stops.
- Records staged in the ports stay there and are routed after BIST, where the
  window guard judges them as usual. A record granted at its column but not yet
  written when ``hold`` rises is lost without being counted. Calendar contents
  are lost. Traffic is meant to stop before BIST.
- The previous results are cleared. From M + 4 ``A_BIST_EN`` is high on all ten
  macros, because a sweep write can still be on the pins in M + 1. After one idle
  cycle March C- runs, one operation a cycle.

The run applies ``up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)``
with two backgrounds, solid first and then checkerboard, 5,120 operations in all.

.. list-table::
   :header-rows: 1

   * - background
     - data for 0
     - data for 1
   * - solid
     - all zeros
     - all ones
   * - checkerboard
     - 0x5555_5555_5555_5555 at even addresses, 0xAAAA_AAAA_AAAA_AAAA at odd
     - the inverse

The BIST address, data and commands come from one register each and fan out to
all ten macros, with the bit masks at all ones. Each macro's ``A_DOUT`` is
compared with the expected word in a register beside that macro, and a mismatch
sets the macro's sticky fail bit (bit i of the fail mask, calendars 0 to 7, then
history banks 0 and 1). ``mbist_done`` is registered. It rises after the last
compare, within 5,200 cycles of M, and stays high. ``mbist_fail`` is the
registered OR of the fail bits at all times, so it can rise during the run,
before ``mbist_done``.

When the BIST mode falls, ``A_BIST_EN`` falls two cycles later and the BIST
engine goes idle one cycle after that. The sweep starts in the next cycle and
runs its 256 cycles with ``hold`` still high, because March C- leaves its last
background in every word. ``ev_ready`` can rise after that. If the BIST mode
falls before the run ends, the run stops, ``mbist_done`` stays low and the fail
bits keep what was found. A run whose last operation was issued before the mode
fell still completes: its compares finish, ``mbist_done`` rises, and the engine
then leaves as after a fall. The results are kept until the next BIST run or the
main reset. If ``mbist_en`` is high when the main reset is
released, BIST starts once the mode has passed the synchronizer.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - BIST mode
   * - ``func``
     - 7.0 ns
     - 20.0 ns
     - 0
     - 0
   * - ``scan_shift``
     - 40.0 ns
     - 40.0 ns
     - 1
     - 0
   * - ``mbist``
     - 7.0 ns
     - 20.0 ns
     - 0
     - 1

- Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns on every clock in
  every mode.
- ``clk`` and ``pclk`` are asynchronous in every mode. Every path between them
  runs through a ``tmx_sync`` or into a held data flop, and is bounded by a
  maximum delay of 7.0 ns with its hold check removed, each with its reason in
  the SDC.
- The case value of ``scan_en`` is set at its port. ``mbist_en``, ``rst_n`` and
  ``presetn`` reach only synchronizers. Each is timed in every mode with a zero
  input delay on its synchronizer's clock and a maximum delay of 3.5 ns, half a
  main clock period, so that the synchronizer keeps its whole resolution time.
  Their hold checks are removed.
- Scan chains are per clock domain with no mixing. The reset synchronizers stay
  out of them, and no chain ends on a synchronizer's first stage. The flow adds
  ``scan_in_N`` and ``scan_out_N``.
- The clock trunks from the root through the second buffer level are at least
  twice the minimum width. The router reaches each pin at the pin's own width,
  so a narrower stub inside a cell on the net, or within 2 um of one of the
  net's pins, is pin access and is not held to the rule, as a non-default rule
  tapers at its pins.

Clock tree
----------

The tree of ``clk`` is built in three steps after placement.

- The tree builder lays an H-tree over all 13,560 sinks with clusters of at most
  8 sinks (the kit's fanout limit) and buffers every 250 um. Its sinks are the
  registers, the 201 clock gates and the column rules' mouth buffers. The SRAM
  clock pins are held off it.
- Each clock gate moves to the head of its branch, beside the branch's first
  buffer, so that the one-size gate cell drives a short wire. In R3 a gate drove
  its branch's root over 0.2 pF, which cost 0.9 ns and a 1.26 ns transition.
- Each SRAM gets a ``buf_8`` of its own from the lowest ungated net above its
  read registers. The column rules split tree nets at the channel mouths and
  hold every tree net to 8 loads.
- The tree is then balanced by delay padding at the slow corner. For each tree
  net, from the leaves up, a load whose subtree ends earlier than the latest of
  its siblings by more than three quarters of a pad step gets a chain of
  ``buf_4`` pad buffers at its input (one step is about 0.15 ns at slow). Only
  delay is added, so the latest branch sets the insertion delay. Three rounds
  measure the step again after legalization, and one more follows the tree's
  last repair.
- The SRAM clock pins are balanced to arrive 0.5 ns before the registers. The
  SRAM holds its address and data 0.85 ns after its clock at slow (0.34 ns at
  fast) and needs them up to 0.7 ns after it, so the early clock takes the hold
  time that the input paths would otherwise need delay cells for, and gives the
  read path the same time.

Before routing, the flow reports each branch's arrivals at slow and fast
(``cts_branches.txt``: the column regions, split into gated, free and SRAM
sinks) and stops when a register on a port path lies more than 0.5 ns from the
mean arrival of all registers, the sign-off's rule. Its list of port registers
(1,077) and its figures agree with the sign-off's clock check on R3 (82 over,
1.189 ns at worst). ``make clock-report`` writes the same table from the final
database with its extracted parasitics.

On R10's routed block, the release database (byte for byte R9's), the sign-off measures a mean
register arrival of 3.41 ns at slow, 2.16 ns at typical and 1.47 ns at fast, a
skew of 0.81 ns at slow, and port registers at most 0.430 ns from the mean
(0.357 and 0.306 ns at typical and fast), with the worst clock pin transition
123 ps at typical.
The tree builder's H-tree and the padding give about 3.4 ns of insertion at
slow, against the 2 ns aimed at, and the skew is above the 0.3 ns aimed at.
Port budgets count from the mean arrival, so the insertion costs no port time,
but it does cost power and on-chip variation.

What sets the insertion, read on the tree stage's database of R11 (whose
figures equal R10's): the tree builder roots ``clk`` near the die's centre,
1.05 ns from the port at slow; four H-tree levels reach the channels' mouths;
the clock gates' own trees span up to two channels; and padding carries the
latest branch to every register, about 1.3 ns of pad and delay buffers on the
median register's path.

A trunk laid from the floorplan replaces the tree builder's upper levels
(``CLOCK_TRUNK=1``, ``flow/clock_trunk.tcl``; the default from run R13 on,
with ``REBUFFER_CHAIN_MIN=5``; ``CLOCK_TRUNK=0`` builds the tree above, as R10
and R11 did):

- The registers, each gate's registers at their own places, are split into
  tap groups: one for each of the four channels and the band under the
  column, and the logic west of the column by median cuts into 16 groups of
  736 registers. Each group gets a ``buf_16`` tap at its centre.
- A tree of ``buf_16`` joins the port to the taps. The taps are split in two
  by median cuts; each split has a branch buffer where its group's box comes
  nearest to its driver, so that no path turns back; repeaters stand at most
  450 um apart; a column tap is reached along its channel from the west
  mouth. Every trunk net gets the double-width rule.
- Each clock gate hangs on the tap of the group that holds most of its
  registers. The tree builder then lays leaf trees below the taps and the
  gates only, and the balancing, the SRAM clocks and the column rules follow
  as above.

On R11's placement (trial T24, the tree stage alone at 3 threads) this gives
register arrivals of 3.115 to 3.453 ns at slow at the stage's end (mean
3.297 ns, against 3.522 to 3.880 and 3.690 with the tree builder's H-tree),
port registers at most 0.110 ns from the mean, and 2,571 hold buffers against
3,292. What remains above 2 ns is the trunk's 1.8 to 2 ns to the far corner
on the placement estimate, gated trees over registers 700 um apart, and the
column passes after the tree's repair, which add 0.36 to 0.40 ns in every
trial (runs/, T22 to T26). Carried through the global-route stage, T24 ends
there at setup -1.002 ns at slow against -1.706 ns with the H-tree (R11), and
meets hold at both corners (+0.105 and +0.044 ns) with no overflow. With the
rebuffer chains that the tree stage's setup repair strings on a few paths taken
out (``REBUFFER_CHAIN_MIN=5``, trial T26), setup there is -0.909 ns. T27
routes T26 to the end with the ECO stage below (runs/, T27 to T29).
Through the detailed route (0 violations) and the ECO stage below, the
sign-off's timing groups read setup -0.144 ns on 10 endpoints, hold met
(+0.002 ns at fast) and no electrical miss (T27). The sign-off measures insertion 3.10 ns at slow, clock
skew 0.763 ns with the ECO stage's moved gates, port registers at most 0.286 ns
from the mean and a clock slew of 143.5 ps at typical, against 3.41, 0.812,
0.452 ns and 122.6 ps with the H-tree (R11).

Useful skew in the ECO stage
----------------------------

The balancing carries every gated branch to the registers' mean arrival, so a
clock gate's registers get their clock through the pads ahead of the gate.
After the route, on the extracted timing and before any repair, the ECO stage
(``flow/useful_skew.tcl``) looks at each clock gate: where its registers launch
setup misses and every path that they and the gate's enable capture has slack
to spare, the gate's ``CLK`` pin is moved to a net nearer the root, over
non-inverting buffers only: the smallest step that covers the worst launched
miss plus 0.05 ns, or the largest that the captured slack less 0.10 ns allows,
no farther than 300 um from the gate, no driver past 8 loads, and every port
register on the gate kept within 0.4 ns of the registers' mean arrival (the
sign-off allows 0.5 ns). Pads left without loads are taken out, and the hold
repair mends hold out of the moved branches. The advances are deliberate
skew: the sign-off's clock skew rises with them.

On R11's routed database 19 gates moved, by 0.12 to 0.81 ns at slow (the
register file's dead, access, match and deskew gates, three BIST read gates,
two output target gates and two port gates). With the stage's weak drivers
also read on the extraction before its repair, the sign-off's timing groups
read setup -0.190 ns on 14 endpoints against R11's -0.389 ns on 27, hold met
at every corner, port skew 0.465 ns and clock skew 1.150 ns (trial T29,
without the port limit; runs/, T27 to T29). The gates of the ports' judge
have no room: their registers launch and capture the misses alike.

Second ECO round on the extraction
----------------------------------

The ECO stage's repair times the nets that it changes without wire, and its
isolating buffers go in after that repair, so what it leaves shows only on the
extraction at its end. A second round (``ECO_ROUND=2``,
``flow/eco_extracted.tcl``) reads the first round's database, extracts it, and
repairs with every net on extracted parasitics: setup by sizing and pin swaps
alone (0.03 ns margin), hold with the first round's 80 ps, and clock leaves
whose wire rounds the edge at their far registers. Each register clock pin
over 0.17 ns at slow, with the pins of its leaf within 100 um that are over
too, is moved to a ``buf_8`` at their centre, which the leaf then drives.
The tree stage's leaf level of a gated tree spans that tree's registers
wherever placement put them; on R13 port 1's deskewed leaf drove five
registers up to 520 um apart, and its far pins read 172.5 ps at typical
against the sign-off's 150 ps with 41 ps at the driver. The limit of 0.17 ns
at slow holds typical under about 136 ps, since the pins read 1.25 to 1.33
times their typical slew at slow.

In R16, as in R14, the second round moved 14 pins to 11 leaf buffers, sized up 8 cells
and added 92 hold buffers, and the sign-off reads setup +0.005 ns at slow,
hold +0.034 ns at fast and a highest clock-pin slew under 150 ps at typical
(144.0 ps on the flow's own typical SPEF), against R13's -0.122 ns, +0.047 ns
and 172.5 ps (runs/, R14 and R16). The leaves themselves are the tree stage's: a leaf
clustering that holds the registers of a gated tree to a diameter would mend
the cause before the route, and has not been tried.


Floorplan
=========

The outline is a 3:2 rectangle, long side east-west, sized at the RTL freeze
so that the synthesized cell area with scan flops plus the ten macros filled
52% of the core. It is frozen there, at the specification's die area limit
(2,619.54 by 1,746.36 um): the floorplan draws that die whatever the netlist,
and the floorplan check holds utilization to 52 +-2%.

- Each macro is 784.48 by 118.78 um, 93,180 um2, so the ten take 931,800 um2.
- The plan estimated the cells at about 0.9 mm2: about 10,500 scan flops of
  63.5 um2 (``sg13g2_sdfrbpq_1``), 0.67 mm2, and about 22,000 other cells at
  about 10 um2, 0.22 mm2. That gave a core of (0.9 + 0.93) / 0.52 = 3.5 mm2,
  about 2,300 by 1,530 um.
- R3's synthesis gives 1,357,235 um2 after scan replacement: 13,603 scan flops
  take 0.86 mm2 and 54,169 other cells 0.49 mm2 (section Sizes). The core is
  then (1.357 + 0.932) / 0.52 = 4.40 mm2. On rows and sites the floorplan makes
  it 2,584.80 by 1,708.56 um (51.8%), in a die of 2,619.54 by 1,746.36 um.
- With the judge arithmetic as units of their own, R13's synthesis gives
  1,436,976 um2 after scan replacement (77,583 cells), 53.6% of the same core.
  R13's first start, at the old sizing, drew a die of 2,664.90 by 1,776.60 um,
  over the limit, and was stopped at placement; the outline has been fixed
  since (runs/, R13).

.. code-block:: text

                    north: vec_in, three VDD/VSS tap pairs
    +------+--------+-----------------------+-------------------------+
    | port | vector |                       | CAL0  784 x 119, R0     |
    |  0   | stage  |                       | channel 0 ...> trig 0,1 |
    |  .   | north  |  timebase, BIST       | CAL1  MX                |
    |  .   |   |    |                       | CAL2  R0                |
    |  .   |   |    |                       | channel 1 ...> trig 2,3 |
    |  .   |   |    |               columns |  ... CAL6 R0, channel 3 |
    |  .   |   v    |  register file, APB   | CAL7  MX                |
    |  11  | stage  |  bridge, logger       | logger band             |
    |      |        | HIST0  MX             | HIST1  MX               |
    +------+--------+-----------------------+-------------------------+
     south: APB, test, scan west of vec_out; clk, rst_n between HIST0 and HIST1

- The eight calendars form one column along the east edge, output 0 at the
  north, in four pairs. The upper calendar of a pair (0, 2, 4, 6) stands in R0
  with its pin edge facing south, the lower one (1, 3, 5, 7) in MX with its pin
  edge facing north, onto one shared channel of 130 um, halos included. Pairs
  stand back to back, 4 um apart, with no rows between them. The column takes
  8 x 118.78 + 4 x 130 + 3 x 4 = 1,482 um of the core's 1,708.56 um, from the
  north core edge. With the band under it (at least 90 um) and a history bank,
  the column sets a least core height of 1,691 um, which the floorplan keeps
  whatever the cell area. Each channel holds its two calendars' SRAM input and read
  registers, the BIST read registers, the merge and the fire logic, and ends at
  the east edge, where the
  two outputs' trigger pins sit: the upper calendar's in the channel's upper
  half, the lower one's in its lower half. Logic that need not sit at the pins
  (counters, offset adders) goes west of the column.
- The crossbar columns stand just west of the calendar column, each level with
  its output's channel.
- The ports form a strip along the west edge, port 0 at the north, with
  ``ev_sync`` between ports 5 and 6. The vector bus runs north to south in its
  own strip 160 um wide, 10 um west of the history banks, one stage beside each
  edge. It crosses the port-to-column fan-in at right angles, on Metal2 and
  Metal4 against Metal3 and Metal5.
- The two history banks stand side by side on the south core edge, both in MX
  with their pin edges facing north: ``u_history_bank_1`` flush with the east
  core edge under the calendar column, ``u_history_bank_0`` 10 um west of it.
  Between bank 1 and the last calendar's back lies a band of about 107 um that
  holds only the cells serving bank 1, placed as a group during global
  placement; bank 0 faces open logic, where the logger and the register file
  sit. ``clk`` and ``rst_n`` enter in the 10 um gap between the banks, about
  equally far from the calendar column and the logic west of it. The APB clock
  and reset, the APB bus, the test pins and the scan ports that stitching adds
  lie on the south edge west of the vector strip.
- Signals route on Metal1 to Metal5. The macros block Metal1 and Metal3 and
  leave narrow gaps in Metal2 and Metal4, so no logic may sit where its nets
  would have to cross one. A macro therefore faces either another macro's pin
  edge across a shared channel, open logic, or the core edge. Two earlier
  floorplans broke this rule. The first kept room for the register file south
  of stacked banks, and its global route overflowed by 5,500 over them, from
  about 1,900 nets that crossed (run P5). The second (run R1) stood the eight
  calendars in R0 over eight 60 um channels, each with another calendar's back
  on its far side, and the two banks stacked over a shared channel. Each
  calendar's pin logic then overflowed into the channel on its back side, and
  the logic north of the upper bank reached the banks' channel across it: the
  global route overflowed by 32,044, 8,800 of it over the calendars and 15,000
  over the banks (*R1: first full pass*, section Overflow).
- The placers and the tree builder see no wall between two channels. The flow
  therefore moves every cell whose nets reach another column region (a channel
  or the band) to the column's west edge, after global placement and after
  repair. A net that reaches beyond its driver's region gets a buffer at the
  west end of each other region, which takes over that region's loads. After
  the tree, each tree buffer moves into its sinks' channel, or west of the
  column when its sinks lie in several. Scan chains take the column one channel
  at a time. A net then enters a channel only through its west end.
- The cell that drives each calendar input pin is placed at the pin, just
  outside the macro's edge in its channel, before the placement repair, which
  then buffers the net into it. In R3 the calendars' write-data merge logic
  stood west of the column and a ``buf_2`` at the mouth drove ``A_DIN[35]`` of
  calendar 4 over 470 um (393 fF), R3's worst setup path.
- A clock gate counts its gated clock's registers among its loads, so it stands
  in their channel or at the column's west edge. The tree builder's gated roots
  are held to 8 loads like every other tree net. Each tie cell is put back beside
  its load after every move, and a tie on a macro pin just outside the macro's
  edge at the pin. The rules run again after the tree's last repair and its
  legalization.
- Routing is closed on Metal4 over every macro, and on Metal2 but for a 1 um
  strip along each edge where the pins are, because the SRAM's abstract leaves
  gaps there that a router would otherwise take across it (run R2 shorted 296
  times to a calendar's supply stripes that way).
- The scripts find macros and pins by query. The floorplan check in CI holds the
  placed design to the utilization, halos, pin sides, macro orientations, scan
  chains and routing layers above.


Power grid
==========

The chip grid feeds the block through five VDD and five VSS taps on TopMetal2.
Three pairs sit on the north edge at W/6, W/2 and 5W/6 and two on the south edge
at W/4 and 3W/4, with W the block's width measured from its west edge. Each VDD
tap is 20 um west of its VSS tap.

- TopMetal2 straps run east-west, including one along each edge that joins its
  taps. TopMetal1 straps run north-south across the whole core.
- Metal5 straps run east-west over each macro and land on its vertical Metal4
  supply stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on
  VDD). TopVia1 joins them to TopMetal1. Where a macro lies within 100 um of a
  tap's edge, the straps of the tap's net over it are three times as wide for
  40 um either side of the tap's strap, inside the macro.
- The standard-cell rows have Metal1 rails, joined to TopMetal1 by via stacks
  through Via1 to Via4 and TopVia1.

The static IR drop may be 2% of 1.20 V per rail at 1.25 times peak power. The
drop is linear in current, so the specification's limit holds the block's own
drop to 1.6% of 1.20 V (19.2 mV) per rail at the peak workload's power, which is
2% at 1.25 times peak. The drops of the block and the chip grid up to the taps
add, so whatever the block's own drop uses is taken from what the chip grid may
drop. In R3 the block used 1.00% on VDD at 1.25 times peak, which leaves 1.00%
to the chip grid (*Dornie-TMX integration notes*, section Power).

We plan 6.4 mV each for the top straps with their TopVias, for the Via1 to Via4
stacks, and for the Metal1 rails with the macro straps. A stack has four levels
of 20 ohm cuts, so n cuts on each level carry at most 0.08 n mA at peak within
6.4 mV. With a peak current I, each via level needs at least I / 0.08 mA cuts
per rail. IR binds here before current density, which allows 0.19 mA a cut at
peak.

Current density must stay under 60% of the technology LEF's DC limit in every
grid segment and via at 1.25 times peak, which is 48% of it at peak. The tap
straps and the via arrays under them carry the most.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF DC limit
     - 60% of it
     - resistance
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
     - 0.135 ohm/sq
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
     - 0.103 ohm/sq
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
     - 20 ohm a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
     - 4 ohm a cut
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um
     - 0.021 ohm/sq
   * - TopVia2
     - 10 mA a cut
     - 6 mA a cut
     - 2.2 ohm a cut
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - 0.0145 ohm/sq

Peak is the ``+test=workload`` run of the testbench. Every port and output is
busy, the history logs every cycle (the testbench releases banks as they fill)
and each vector bit toggles every second cycle. The run prints
``FIGURE triggers_per_kcycle N``, fired triggers per 1,000 cycles over whole slots
in steady state, which must reach 2,000, one insert per output per slot. The peak
power, the IR drop and the worst segment come from the sign-off run on that
activity. R3's figures are below (*R3: third pass, one make signoff command*).
*Dornie-TMX power grid* derives the grid and gives the worst figure of each
layer.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R3
   * - peak power
     -
     - 179.8 mW, 149.8 mA a rail
   * - drop at peak, VDD
     - 19.2 mV (1.6%)
     - 9.58 mV (0.80%)
   * - drop at peak, VSS
     - 19.2 mV (1.6%)
     - 9.25 mV (0.77%)
   * - worst current density, at 1.25 times peak
     - 60% of the LEF DC limit
     - 1.254 mA/um against the allowed 1.200 mA/um (104.5%), on bank 1's
       Metal5 VDD strap at the south 3W/4 tap

The wider Metal5 straps near the taps were added to the power grid stage
(``flow/pdn.tcl``) after R3 for that strap. No full run has built them yet, so
the release run, which has not been run, gives their first figures.


Timing budgets
==============

Port budgets count from the mean clock arrival at the port registers, so a
register clocked early or late against the mean moves its path by the
difference. The external delays are those of the port table in *Dornie-TMX
ports and registers*.

.. list-table::
   :header-rows: 1

   * - path
     - external delay
     - left inside, after 0.21 ns uncertainty
   * - event inputs to the first register
     - 3.8 ns
     - 2.99 ns
   * - register to ``ev_ready``
     - 3.8 ns
     - 2.99 ns
   * - register to trigger outputs
     - 2.8 ns
     - 3.99 ns
   * - vector stage to its pins, each way
     - 3.5 ns
     - 3.29 ns
   * - APB, each way
     - 9 ns on ``pclk``
     - 10.79 ns

- SRAM read. Clock to ``A_DOUT`` is 5.2 to 5.4 ns at the slow corner, about
  5.6 ns with 5% derate. The read register sits at the pin edge with no logic
  ahead of it, which leaves about 1 ns for wire and skew.
- SRAM inputs. Address and data setup are negative, but ``A_WEN`` and ``A_MEN``
  need +0.31 to +0.97 ns at the slow corner. Hold is 0.3 to 1.2 ns at the slow
  corner and 0.1 to 0.5 ns at the fast one. Every calendar input except the
  merged ``A_DIN`` comes from a register at the pin edge. The two history banks
  share one 56-bit ``A_DIN`` register, so bank 1's data runs about 800 um from
  it, which the negative setup allows. We expect about 2,000 hold cells.
- ``A_DIN`` runs from the read register through the merge and up to about 770 um
  along the pin edge in one cycle. Its hold repair sits after the merge logic.
- The BIST address and data registers fan out to all ten macros. Their hold
  repair sits at those registers.
- Crossbar. From a port's request and record registers to a column's record
  register is up to about 3,100 um (port 11 to column 0), with a 12:1 mux, in one
  cycle with repeaters. The grant returns over the same distance in its own
  cycle.
- The two vector stages are one full cycle apart, across about 1,500 um.

The distances and the hold cell count above are planned figures. R3's clock tree
stage added 3,956 and then 409 hold buffers. R3's sign-off misses setup by
1.507 ns at the slow corner on the merged ``A_DIN`` path of calendar 4, and hold
by 0.695 ns, from clock skew and long nets in the calendar channels (*R3: third
pass, one make signoff command*, section Sign-off).


Sizes
=====

The plan estimated about 10,600 flip-flops and 22,000 other cells, about 32,000
instances before hold repair. Only the flip-flops were estimated by unit: 400
per port at ``STAGE_DEPTH`` 2, 600 per output with its column, 288 in the vector
stages and about 700 in the rest, 10,588 in all. ``STAGE_DEPTH`` is 1, which
takes one FIFO entry of 56 bits per port off that figure.

The estimate was low by more than half. R3's synthesis (commit 108335c, the
frozen RTL with the adder unit) gives 70,572 standard cells, 13,611 of them
flip-flops. Scan replacement removes the 2,800 buffers and delay cells that
synthesis leaves, which gives 67,772 cells with 13,603 scan flops (the eight
flops of the reset synchronizers stay plain). The planned size is therefore
corrected to about 68,000 instances before the clock tree and hold repair. The
flip-flops came out 29% over the plan and the other cells about two and a half
times over it.

The table compares the plan with R3's synthesized netlist unit by unit. The
synthesized counts are printed by ``scripts/unit_cells.py`` from the flat
netlist (``python3 scripts/unit_cells.py build/flow/1_synth.v``), and the reasons
are taken from the netlist's register names and the RTL. A unit's count includes
its counters, adders and clock gates, and the buffers that synthesis left in it,
among them those in front of the output pins that it drives (308 in all).

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - unit
     - planned
     - synthesized (R3)
     - reason for the difference
   * - ``tmx_port``, 12
     - 400 flip-flops each, 344 at ``STAGE_DEPTH`` 1
     - 3,276 cells each (port 0: 3,284), 549 flip-flops
     - The judge's arithmetic was not counted: the cycle difference, which counts
       down while a record waits, the differences to the last accepted time and
       for its expiry, and their compares with ``LEAD``, ``HORIZON`` and
       ``DEAD``, about 2,000 cells (run S1). The deskew add (``tmx_adder``) and
       two event counters (121 cells each) come on top. Three copies
       of ``now`` and three registered differences, 168 flip-flops, were added
       for placed timing (runs P2 and P3).
   * - ``tmx_xbar_column``, 8
     - with the output
     - 782 cells each, 77 flip-flops
     - The 48-bit 12:1 select of the granted record, about 700 cells, was not
       counted (run S1).
   * - ``tmx_output``, 8
     - 600 flip-flops each, with its column
     - 1,790 cells each, 463 flip-flops
     - The flip-flops are under the plan (540 with the column). The four event
       counters (484 cells), the offset add, the window difference, the merge and
       the fire selection were not counted.
   * - ``tmx_regfile``
     - about 700 flip-flops for this and the next three rows together
     - 6,130 cells, 1,333 flip-flops
     - The read path was not counted. Each unit's word is held for the second
       read cycle (672 flip-flops, *Dornie-TMX design review*, T1) after a
       choice among the counters and configuration words of twenty units. The
       configuration registers take 592 flip-flops.
   * - ``tmx_mbist``
     -
     - 1,639 cells, 695 flip-flops
     - The 64-bit compare register beside each of the ten macros (640
       flip-flops) and its compare were not counted.
   * - ``tmx_history``
     -
     - 2,080 cells, 271 flip-flops
     - Not estimated apart. The logger chooses one 56-bit record among eight
       outputs, and the two 64-bit read registers take 128 flip-flops.
   * - ``tmx_timebase``, ``tmx_apb_bridge`` and seven synchronizers
     -
     - 393 cells, 116 flip-flops
     - Small control logic, not a cause of the difference.
   * - ``tmx_vector_stage``, 2
     - 288 flip-flops
     - 288 flip-flops and 144 buffers
     - The buffers drive ``vec_out``.
   * - total
     - 10,588 flip-flops and about 22,000 other cells
     - 70,572 cells (two tie cells among them) with 13,611 flip-flops, and
       67,772 cells after scan replacement
     -

The specification's locked ``cells`` setting is 64,000, twice the first
estimate, and is meant as a ceiling. The corrected size is above it: 67,772
cells after scan replacement and 70,572 as synthesized (R3). The sign-off's size
check reads the setting as a planned size and passes up to 1.5 times it
(96,000), so it does not flag this (R3: 67,770 cells, buffers and ties aside).

The judge arithmetic became units of their own after R11 (section Judge). Each
port then synthesizes to 4,015 to 4,023 cells instead of 3,276, since each
unit maps its carry chain for speed rather than as a ripple chain: 79,714
cells as synthesized and 77,583 after scan replacement, with the same 13,611
flip-flops (R13's synthesis, commit 3ad42c8; ``scripts/unit_cells.py``). The
other units are as in the table. That is 21% over the ``cells`` setting and
below the size check's 96,000.
