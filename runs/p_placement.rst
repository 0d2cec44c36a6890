=======================================
P1 to P4: placement and the judge path
=======================================

P1 (commit 5421ffb) was the first run through detailed placement. Timing at the
slow corner::

    mode func, corner slow_1p08V_125C, placement parasitics
    wns_ns -1.501
    tns_ns -1421.005

The worst endpoints were 32-bit counters and the ports' last accepted time, and
the reset recovery paths, all through chains of ``sg13g2_buf_1`` with slews up to
1.7 ns. The flow then repaired with a delay-driven mapping and a second repair
after legalization.

P2 (commit e7b26fd, ``STAGE_DEPTH`` 1) reached -1.386 ns and -66.4 ns of TNS.
The paths that remained started at ``u_timebase.now`` and crossed the die into
each output's window guard and each port's judge::

    Startpoint: u_timebase.now[2]$_DFF_PN0_
    Endpoint: g_output[7].u_output.window_dropped$_DFF_PN0_
    ...   18 rebuffer cells of sg13g2_buf_1 in series, 2.0 ns
    1    0.111    1.996    1.692    6.802 v _153469_/Y (sg13g2_nand4_1)
    -1.386   slack (VIOLATED)

Two RTL changes followed:

- Each port and each output compares against its own register copy of ``now``
  and of the slot number, one cycle old, with the bounds moved by one (commit
  9f822ce). The wire from the timebase then has a cycle of its own.
- The judge's two subtractions moved into the deskewed stage (commit e0cdab3).
  At global placement that run still missed by 4.3 ns, because synthesis shared
  the two subtractions behind one multiplexer and put the accept decision back
  in front of a 32-bit subtractor. Both differences are now registered and
  chosen after the register (commit 258eafe).

The bench passed all eleven runs after each change.

P3 (commit 258eafe) was stopped during repair. Before repair its worst path
ended at a port's registered cycle difference (-3.24 ns), and the netlist showed
why the copies of the timebase had not helped: flat synthesis had merged the
twelve equal port copies and the eight output copies into one register each,
wired across the die as before. Synthesis now maps each unit on its own and
flattens after mapping (commit 7f95134). That keeps every copy, and also every
other register that two units share by value, so the netlist grew from 50,760 to
61,532 cells.

P4 (commit 7f95134) kept every copy. Before repair its worst path ended at
port 0's registered cycle difference::

    0* | ... |   -2.947 |     -693.4 |     -365.3 |    468 | g_port\[0\].u_port.cycle_difference\[22\]$_DFFE_PP_/D

That stage now holds the deskew add and the difference to ``now`` in one cycle.
After repair and detailed placement P4 ends at -2.385 ns (TNS -215.3 ns) in both
``func`` and ``mbist``, and all 20 worst paths are that stage inside the ports.
The global route estimate overflows by 14,918, 8,648 of it over the two history
banks, where no layer shows capacity; the cause is not yet traced. The next fix is to give the deskew add its own cycle or to
take the difference from the undeskewed time and add the deskew to it.

=====  ==========  ===============  ==========
run    commit      WNS (ns)         TNS (ns)
=====  ==========  ===============  ==========
P1     5421ffb     -1.501           -1421.0
P2     e7b26fd     -1.386           -66.4
P3     258eafe     -3.238 (before)  -978.8
P4     7f95134     -2.385           -215.3
=====  ==========  ===============  ==========

What was not checked: the hold and clock figures (no clock tree yet), routing
congestion beyond the placer's own estimate, and the ``scan_shift`` mode's
placed timing.
