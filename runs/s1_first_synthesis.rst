===================================
S1: first synthesis and STAGE_DEPTH
===================================

The first synthesis of the whole RTL (commit 5421ffb, ``STAGE_DEPTH`` 2, Yosys
with the slow-corner Liberty) gave::

    50431 1.85E+06 cells
    Chip area for module '\dornie_tmx': 1850550.862600
      of which used for sequential elements: 557835.465600 (30.14%)

The macros take 931,805 um2 of that, so the standard cells come to about
0.92 mm2. Unit synthesis of ``tmx_port`` at the three depths gave 1,971, 2,189
and 2,522 cells, so depth 1 gives about 47,800 cells and depth 3 about 54,400.
Depth 1 is the nearest to the planned 32,000, and the workload reaches 2000
triggers per 1000 cycles at every depth (``make bench-depths``), so we set
``STAGE_DEPTH`` to 1 in commit e7b26fd.

The count stays about 1.5 times the plan's estimate at any depth. The flop count
(about 10,700 at depth 1) is close to the plan's 10,400, but the other cells are
not: each port's judge arithmetic (two 32-bit and two 26-bit differences and
their compares) and the crossbar's 12:1 multiplexers take about 2,000 cells per
port and 700 per column. This is recorded as open in the README. The locked
limit's bound (1.5 times its planned size) is not reached.

Later timing fixes (P2, P3) added register copies of the timebase and the judge's
registered differences, about 1,500 flops in all.
