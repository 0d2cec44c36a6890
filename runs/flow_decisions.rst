==========================================
Flow decisions at placement
==========================================

These runs settled the synthesis and placement steps of the flow. Each was built with
``make place`` (or its placement script on a copy of the same global placement) and timed at
the slow corner with placement parasitics, ideal clocks, 5% OCV and 0.21 ns setup uncertainty,
in ``func``. The RTL changed under the flow during these runs, so each row names the RTL it was
made from, and only rows on the same RTL compare directly. The placements that followed the RTL
changes are recorded with the judge path (P1 to P4).

Decisions
---------

Each row changed one thing against the row above it.

.. list-table::
   :header-rows: 1

   * - RTL
     - flow
     - ``func`` WNS (ns)
     - TNS (ns)
   * - 5421ffb
     - first placement: delay mapping without ABC's buffering, no timing repair
     - -3.68
     - -2885
   * - 5421ffb
     - ``repair_timing -setup`` after ``repair_design``
     - -1.50
     - -1421
   * - between 5421ffb and e7b26fd
     - ABC with a plain delay-mapping script
     - -2.09
     - -76.1
   * - same
     - ABC with ORFS's speed script
     - -0.90
     - -36.2
   * - same
     - strings of ``rebuffer`` cells removed after repair, then repaired again
     - -0.97
     - -36.7
   * - e7b26fd
     - repair, legalization, repair again, legalization
     - -1.39
     - -66.4
   * - same
     - repair_design to a 1.0 ns slew limit, legalization, one repair, legalization
     - -1.36
     - -69.4
   * - 258eafe
     - flat synthesis, which merged the units' copies of the timebase into one register
     - -3.46 at the end of repair
     - \-
   * - same
     - each unit mapped on its own and flattened after mapping
     - -3.09 at the end of repair, -3.69 after legalization
     - -653

Timing-driven global placement keeps its resizer's buffers. Removing them before repair left
the slack worse at the end of repair (-1.79 against -1.19 ns on one RTL), so they stay.

Two fenced regions were tried and dropped: the port flops in a strip along the west edge, and
each calendar's read and address registers in its channel. Both runs failed in legalization
(DPL-0036), with repair buffers and port flops that found no legal site. The ports and the SRAM
registers now follow their pins. Only the two vector stages keep a region, each at its edge of
the vector strip (about 140 by 200 um).

Last run
--------

The last run (P4's RTL, with every step above) reached detailed placement, with these
figures from its reports in ``build/flow/reports``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells from synthesis, with ABC's buffers
     - 69,192 and 10 macros
   * - standard cells after the buffers' removal, with scan flops
     - 61,532, 1,291,274 um2 (12,302 scan flops)
   * - die and core
     - 2574.18 x 1716.12 um, core 2539.68 x 1678.32 um
   * - utilization at floorplan
     - 52.2%
   * - ``func`` and ``mbist`` WNS / TNS
     - -2.385 / -215.3 ns, the same in both modes
   * - global-route overflow, clock net left out
     - 14,918 in all, usage 45.7% (Metal3 69.5%)

Its twenty worst endpoints in ``func`` (``mbist`` lists the same)::

    slack_ns  startpoint                                          endpoint
      -2.385  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[23]$_DFFE_PP_/D
      -2.264  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[22]$_DFFE_PP_/D
      -2.024  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[24]$_DFFE_PP_/D
      -1.974  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[25]$_DFFE_PP_/D
      -1.939  g_port[0].u_port.last_time[0]$_DFF_P_/Q             g_port[0].u_port.last_expired$_DFF_PN0_/D
      -1.846  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[21]$_DFFE_PP_/D
      -1.659  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[20]$_DFFE_PP_/D
      -1.536  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.difference_to_last[30]$_DFF_P_/D
      -1.499  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.difference_to_last[31]$_DFF_P_/D
      -1.498  g_port[10].u_port.input_record[17]$_DFF_P_/Q        g_port[10].u_port.difference_to_judged[29]$_DFF_P_/D
      -1.458  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[18]$_DFFE_PP_/D
      -1.449  g_port[10].u_port.input_record[17]$_DFF_P_/Q        g_port[10].u_port.difference_to_judged[31]$_DFF_P_/D
      -1.440  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.difference_to_last[24]$_DFF_P_/D
      -1.403  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.difference_to_last[29]$_DFF_P_/D
      -1.384  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.difference_to_judged[21]$_DFF_P_/D
      -1.383  g_port[10].u_port.input_record[17]$_DFF_P_/Q        g_port[10].u_port.difference_to_judged[30]$_DFF_P_/D
      -1.321  g_port[10].u_port.input_record[17]$_DFF_P_/Q        g_port[10].u_port.difference_to_judged[22]$_DFF_P_/D
      -1.315  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[17]$_DFFE_PP_/D
      -1.290  g_port[0].u_port.input_record[17]$_DFF_P_/Q         g_port[0].u_port.cycle_difference[15]$_DFFE_PP_/D
      -1.283  g_port[10].u_port.input_record[17]$_DFF_P_/Q        g_port[10].u_port.difference_to_judged[27]$_DFF_P_/D

Every one lies inside a port, and all but one run from the input record through the deskew add
and the difference to ``now`` in one cycle. The worst has about 6.4 ns of gates and 2.4 ns of
buffers.

Of the overflow, 8,648 of 14,918 lie over the two history banks, where global routing saw no
capacity on any layer, across the way from the ports to the crossbar columns.

What failed or was not checked
------------------------------

- WNS misses -0.35 ns in both modes.
- Hold is not timed: only the slow corner is loaded before the clock tree.
- The scan chains are not stitched, so the scan flops shift into themselves for now, and the
  floorplan check skips the chains.
- The congestion figure comes from FastRoute with the clock net (more than 1,000 sinks) left
  out. Why global routing sees no capacity over the history banks, even on Metal5, which the
  macro does not obstruct, was not traced.
- The SRAM's Liberty gives its output load limit as 6.4e-14 pF. The flow reads a run-time copy
  with 0.064 pF, while sign-off still reads the kit's file.
