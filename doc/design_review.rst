========================
Dornie-TMX design review
========================

Before any design work the architecture was reviewed by working concrete cases
through it and recomputing its budgets. Each fault below was shown with a failing
case and then fixed in the architecture, which the specification takes over. The
last column names the testbench run, RTL assertion or flow check that covers the
case. The results of the testbench runs are given in *Dornie-TMX verification*,
section Runs. Flow results in the last column are from run R3 (*R3: third
pass, one make signoff command*) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The window guard judged at ``now`` = 403 (slot 100) and passed target
       slot 102, but the insert read came in slot 101. The prefetch missed the
       entry and the clear erased it, uncounted. The guard also compared modulo
       256, so an event granted 11 slots late fired 1,024 cycles late.
     - serious
     - The guard judges in the insert-read cycle against the slot firing then,
       with full 24-bit slot numbers by signed difference, and takes ``n + 2`` to
       ``n + 255`` only.
     - ``+test=lead``: the least lead and one cycle under it, in each of the four
       phases, and a late event under twelve-port contention, dropped, counted
       and never fired.
   * - R2
     - With a registered ``A_DIN`` the merged write fell on the phase of the
       clear, so one of the two writes was lost in every slot with an insert,
       and the write landed in cycle 15.
     - serious
     - ``A_DIN`` is driven from the read register through the merge, with hold
       repair after it. The word is written in every slot with an insert,
       unchanged on an overflow, so ``A_WEN`` stays registered. The ``A_WEN`` and
       ``A_MEN`` setup figure is corrected.
     - The assertion ``phase_table`` in ``tmx_output``, which checks every
       calendar's commands against the phase table in every slot,
       ``+test=workload`` with no lost or repeated trigger, and timing of the
       merge path at the slow corner. After routing this path misses: run R3's
       sign-off gives -1.507 ns on calendar 4's ``A_DIN[35]``, which is open
       (C1 and C3 below).
   * - R3
     - At ``STAGE_DEPTH`` 1 with port p sending to output p mod 8, one credit
       was held for 8 cycles and outputs 4 to 7 got an insert only every other
       slot, 1,500 triggers per 1,000 cycles. With ready from FIFO space alone a
       third record could arrive before the first pop and be lost.
     - serious
     - The judge stages hold when the FIFO is full, and the port grants
       ``STAGE_DEPTH + 3`` credits over them and the FIFO.
     - ``+test=workload`` and ``+test=depth_pattern`` at ``STAGE_DEPTH`` 1, 2
       and 3 by ``make bench-depths``, each reaching 2,000, and the assertion
       ``staging_keeps_record`` in ``tmx_port``.
   * - R4
     - After an idle gap of 2^25 + 100 cycles a legal event gave a negative
       difference to the last accepted time and was refused as dead time, and
       refusals never moved that time, so the port refused everything for
       235 ms. After ``ev_sync`` an old value blocked events near zero for 35 ms.
     - serious
     - The last accepted time carries a valid bit, cleared by the main reset, by
       ``ev_sync`` and once ``now`` passes it by ``DEAD``.
     - ``+test=sync``: ``ev_sync`` in mid-traffic followed by events at small
       times, and an idle gap longer than ``DEAD`` followed by a legal event. The
       idle-gap check passes with or without the expiry, so the 2^25-cycle case
       itself is not covered. ``+test=dead`` catches an expiry that comes early,
       on every port.
   * - R5
     - The bridge caught the acknowledge just before a main reset cleared it and
       the read data, so the read completed OKAY with zero data. In the mirror
       case ``presetn`` cleared the held address while the main side still saw
       the request.
     - serious
     - Each reset reaches the other domain through a ``tmx_reset_sync`` (and a
       ``tmx_sync``, second case 1 below). During a main reset the bridge ignores
       the acknowledge and answers with ``apb_pslverr``. During an APB reset the
       main side starts no access.
     - ``+test=reset_main`` and ``+test=reset_apb``: each reset alone in
       mid-traffic, at each phase of an APB read and write, and an access in the
       first cycle after each reset ends.
   * - R6
     - March C- leaves its last background in every calendar word, so after BIST
       about half the entries read as valid and every output fired spurious
       triggers within 1,024 cycles.
     - moderate
     - The calendar sweep runs again when the BIST mode falls, with the ports not
       ready. The BIST results are kept.
     - ``+test=bist_then_traffic``: BIST, then traffic with no reset between,
       firing only the scheduled triggers, with the fail mask still readable.
       ``+test=mbist`` for the run itself.
   * - R7
     - Port 0 took A for output 0 in cycle 1 and B for output 1 in cycle 2. B
       could request only after A popped and was written in cycle 18, past the
       14-cycle bound.
     - moderate
     - None to the microarchitecture, because letting every staged record
       request would double the crossbar fan-in to 1,152 bits at depth 2. The
       bound holds for a record with an empty FIFO and a free column, each record
       ahead adds up to one slot, and the lead is derived from that.
     - ``+test=lead``: a record queued behind one other in its port fires on
       time at the stated lead.
   * - R8
     - With bank 0 draining and unreleased and bank 1 holding 40 records, a swap
       request stopped logging and counted every release as missed, with 216
       words free.
     - moderate
     - The swap request stays pending and logging goes on. Logging stops only
       while the filling bank is full and the other is unreleased.
     - ``+test=history``: a swap request with the draining bank unreleased keeps
       the missed count at zero until the filling bank is full.
   * - R9
     - ``A_WEN`` and ``A_MEN`` setup is +0.31 to +0.97 ns at the slow corner, not
       negative. The crossbar runs up to about 2,500 um (port 0 to column 7), not
       1,100. With 70 um channels and halos the calendar column left about 2.5 um
       per macro.
     - moderate
     - Figures corrected. Channels of about 60 um with halo, and logic that need
       not sit at the pins placed west of the column. The channels were later
       replaced by one 130 um channel for each pair of calendars (T4), and the
       crossbar distance corrected again to about 3,100 um (F4).
     - Placed timing at the slow corner and the floorplan check in CI.

A second review of the revised architecture found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 30 28

   * - case
     - failing case
     - fix
     - status
   * - 1
     - A reset synchronizer's output, which asserts at any moment, fed ordinary
       logic in the other clock domain (the bridge's error answer, the main
       side's request handling), so a reset close to a clock edge could leave
       those flops metastable or split. The held address, data and read data were
       cleared by a reset while the other side could still be taking them.
     - A ``tmx_sync`` after each ``tmx_reset_sync`` before any logic uses it. The
       crossing's held data flops have no reset.
     - Fixed in the design, covered by ``+test=reset_main`` and
       ``+test=reset_apb``.
   * - 2
     - The three judge stages held together while the FIFO was full. A gap among
       them counted as a free credit, so ``ev_ready`` rose and the next record
       was taken into an R1 that was not moving.
     - Elastic stages. Each advances when the next is empty or advancing, so a
       gap closes.
     - Fixed in the design, covered by the assertion ``staging_keeps_record`` in
       ``tmx_port``, by the port's elastic stages and by
       ``+test=depth_pattern``.
   * - 3
     - ``mbist_en`` went from its pin into several units without a synchronizer,
       so they could see its change in different cycles, and no mode timed its
       paths.
     - One ``tmx_sync``, with everything after it driven from registers. The
       input is timed in every mode. No case value is set on the BIST mode, so
       ``func`` and ``mbist`` time the same paths.
     - Fixed in the design, covered by ``+test=bist_then_traffic``.
   * - 4
     - After BIST the history's fill and drain counts were left as they were, so
       the draining bank presented the March patterns that now filled its words
       as trigger records.
     - BIST clears the history's bank state (counts, released flag and pending
       swap) while it owns the macros.
     - Fixed in the design, covered by ``+test=bist_then_traffic``.

The trial runs led to four further changes of the architecture. They were made
from the run reports and have not had a separate review of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 37 30 28

   * - case
     - failing case
     - fix
     - status
   * - T1
     - The register file's read multiplexer took the address register through a
       choice among the counters of all twenty units, which lie across the whole
       die, in one cycle (-2.16 ns at global placement, run P5).
     - A register read takes one more cycle, with each unit's word registered
       before the unit is chosen.
     - Fixed in the design. ``+test=reset_main`` and ``+test=reset_apb`` sweep
       resets over the longer read.
   * - T2
     - The logger's decision and the 32-bit missed-count add did not fit one
       cycle (-1.0 ns after placement, run P6).
     - The misses of a cycle are added in the next cycle, so ``HIST_MISSED`` lags
       the releases by one cycle.
     - Fixed in the design, covered by ``+test=history``.
   * - T3
     - With room for logic south of the history banks and logic free to sit in
       any channel, about 1,900 nets had to cross a macro, over which no
       vertical routing layer is left. P5's global route overflowed by 7,769,
       5,500 of it over the banks.
     - The banks stand on the south core edge, the south pins move east of them,
       and each channel holds only its own macros' pin cells as a placement group.
       The channel groups were dropped again in run P9, and the south pins moved
       west of the vector strip with T4.
     - Global route of run P7 (runs/).
   * - T5
     - The plan counted about 10,600 flip-flops and 22,000 other cells, about
       32,000 instances. Each port's judge needs two 32-bit and two 26-bit
       subtractions with their compares, about 2,000 cells, and each crossbar
       column a 48-bit 12:1 select, about 700, so the ports and columns alone
       need about 29,600 cells besides their flip-flops. The first synthesis
       gave 50,431 cells at ``STAGE_DEPTH`` 2 (run S1), and run R3's synthesis
       of the frozen RTL gives 70,572, or 67,772 after scan replacement.
     - ``STAGE_DEPTH`` is set to 1, since the depth changes area only and the
       workload reaches 2,000 at every depth. The planned size is corrected to
       about 68,000 instances, unit by unit in *Dornie-TMX specification*,
       section Sizes, and the outline follows the synthesized cell area. The
       locked ``cells`` setting stays at 64,000, twice the first estimate, which
       the corrected size exceeds.
     - The floorplan check holds the utilization at 52 +- 2% (run R3: 51.8%).
       The sign-off's size check passes (run R3: 67,770 cells against its bound
       of 96,000, 1.5 times the setting). No check holds the netlist to
       64,000.

R1, the first full pass, overflowed its global route by 32,044, and the floorplan
was changed for it (*Dornie-TMX specification*, section Floorplan). The new
floorplan was reviewed in the same way as the architecture, from the requirements
and that section alone, before any run of it was read. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T4
     - R1's eight calendars in R0 over eight 60 um channels put each channel
       against another calendar's back, and the two stacked banks put logic
       north of the upper bank. Logic spilled to the back of its macro and the
       global route overflowed by 32,044, 8,800 over the calendars and 15,000
       over the banks.
     - serious
     - Calendars in pairs facing one 130 um channel, backs together; banks side
       by side on the south edge facing north; the south pins west of the
       vector strip.
     - Global route of P11 and its successors (runs/); the floorplan check in CI.
       Run R3's global route leaves 99 overflow at the channels' mouths after 30
       iterations (C5 below), and its detailed route ends with no violation.
   * - F1
     - The column, the band and a bank fix 1,601 um of the core's height, while
       the die height follows the cell area. With 3% less cell area the band
       fell to 84.9 um and the macro stage stopped.
     - moderate
     - The floorplan keeps a least core height from the stack (1,691 um), and
       the band's least height (90 um) is set with the other sizes.
     - ``flow/floorplan.tcl``; the floorplan check (``logger_band``, 107.54 um
       in run R3).
   * - F2
     - Both banks' ``A_DIN`` come from one 56-bit record register, so bank 1's
       data runs about 800 um, and the band's group held only bank 1's pin
       cells, not the logger's fan-in that the script's comment named.
     - minor
     - Kept: the data setup is negative. The specification and the comment say
       so.
     - Setup and hold of ``A_DIN`` at the slow and fast corners after routing.
   * - F3
     - The power grid figures came from earlier floorplans. The worst drop lay
       in the banks' old shared channel, and the 3W/4 south tap now lies over
       bank 1.
     - moderate
     - The IR and EM figures are taken again from the sign-off run of the new
       floorplan.
     - The sign-off's ir check and ``make em-check`` on the new layout. In run
       R3 the drop is 9.58 mV on VDD and passes, but ``make em-check`` fails at
       104.5% of the allowed density on a Metal5 VDD strap beside the south
       3W/4 tap, over bank 1. It is open (C4 below).
   * - F4
     - The worst crossbar distance is about 3,100 um (port 11 to column 0), not
       2,500, and the channel contents left out the BIST read registers.
     - minor
     - The specification is corrected. The path was estimated to fit 7 ns.
     - Setup of the crossbar paths after placement and routing.
   * - F5
     - Tree buffers are placed over the macros and legalized afterwards. Two
       backs form 241.56 um of macro, so a buffer near the seam could land in the
       other pair's channel, and its nets would cross two macros.
     - minor
     - After the tree, a buffer whose sinks lie in one channel moves into it,
       and one whose sinks lie in several moves west of the column.
     - The count printed by ``flow/cts.tcl``; the global route after the tree.

Run R3's reports led to five more changes, to the clock tree, the calendar pin
drivers, the power grid and the global route. Their failing cases are taken from
R3's reports, and the changes have not been reviewed separately. All but the
power grid change were tried on R3's placement up to the global route (*P13:
clock balance and the channels' mouths*), with placement or global-route
parasitics. None of them has been routed yet, so the routed figures and the
sign-off's verdict come only with the release run, which has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - R3's routed tree clocked the registers from 1.64 to 4.36 ns at the slow
       corner, 2.73 ns of skew. A clock gate drove its branch's first buffer
       over 0.2 pF (0.909 ns, with a 1.26 ns transition), and the column's
       mouth splits, the fanout limit and the SRAM buffers came after the tree
       builder's own balance. The calendar channels' gated branches ran about
       2.7 ns behind the rest, and 82 of the 1,077 port registers lay more than
       0.5 ns from the mean (1.189 ns at worst).
     - serious
     - Each clock gate moves beside its branch's first buffer. Every tree net's
       loads are then padded with ``buf_4`` chains to the latest of them at
       slow, from the leaves up, in three rounds and once more after the tree's
       repair. The tree stage stops when a port register lies more than 0.5 ns
       from the mean arrival of all registers. Padding only adds delay, so the
       insertion grows to about 3.7 ns at slow.
     - P13 gives registers from 3.52 to 3.88 ns at slow and 1.74 to 2.16 ns at
       fast, and port registers at most 0.155 and 0.200 ns off the mean. The
       aim of 0.3 ns of skew was not reached. Routed skew and the sign-off's
       clocks group come with the release run, not yet run.
   * - C2
     - The SRAM holds ``A_ADDR`` and ``A_DIN`` 0.85 ns after its clock at slow
       (0.34 ns at fast). With its clock pins level with the registers, those
       paths needed delay cells. After R3's tree the worst hold at slow was
       -0.981 ns before repair (TNS -218.6 ns), and the repair added 4,365 hold
       buffers.
     - moderate
     - The SRAM clock pins are balanced to arrive 0.5 ns before the registers.
       Address and data may arrive up to 0.7 ns after the macro's clock, so the
       input paths can give up that time, and the read path gains it.
     - P13 gives SRAM clock pins 0.3 to 0.5 ns ahead at slow, hold -0.284 ns
       before repair (TNS -89.9 ns) and 3,292 hold buffers. Routed hold at slow
       and fast comes with the release run, not yet run.
   * - C3
     - R3's worst setup path (-1.507 ns at slow in its sign-off) ended at
       ``A_DIN[35]`` of calendar 4. The calendars' write-data merge logic stood
       west of the column, and a ``buf_2`` at the channel's mouth drove the pin
       over 470 um (393 fF).
     - serious
     - The cell that drives each calendar input pin is placed at the pin, just
       outside the macro's edge in its channel, before the placement repair,
       which then buffers the net into it.
     - P13, with C1 and C2 in the same trial, moved 504 drivers and gives
       setup at slow of -0.249 ns after the tree (R3 -1.111 ns) and -0.735 ns
       on global-route parasitics (R3 -2.107 ns). The routed path and the
       sign-off's slack group come with the release run, not yet run.
   * - C4
     - At 1.25 times peak, R3's TopVia1 array under the south 3W/4 VDD tap
       passed 16.3 mA into bank 1's lower Metal5 VDD strap, and 7.5 mA of it
       ran west through the strap's 6 um. That is 1.254 mA/um against the
       allowed 1.200 mA/um (104.5%, ``make em-check``).
     - serious
     - The grid stage triples the width of each Metal5 strap of a tap's net
       over a macro within 100 um of that tap's edge, for 40 um either side of
       the tap's strap and inside the macro. The same 7.5 mA over 18 um would
       be 35% of the allowed density. The Metal4 stripe under the tap (91.2% in
       R3) is not changed.
     - ``make em-check`` in the release run, not yet run. The solver shares
       the current out again over the wider strap, so only that run gives the
       figure.
   * - C5
     - R3's global route ended with 99 overflow after 30 iterations (11 min),
       one or two tracks over a capacity of 24 to 26 on Metal3 and Metal5
       within 50 um of the mouths of channels 2 and 3. The detailed route
       cleared it.
     - minor
     - The global-route adjustment of Metal3 goes from 0.2 to 0.15 and that of
       Metal5 from 0.15 to 0.1. A lower adjustment at the mouths alone, set by
       region, made the router warn of capacity underflow (GRT-0113) and was
       dropped.
     - P13's global route ends with no overflow, in 3 min. The release run's
       global and detailed route cover it, and that run has not been run.
