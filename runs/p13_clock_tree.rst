===========================================
P13: clock balance and the channels' mouths
===========================================

P13 is a set of trial stages on R3's placement (commit 108335c), run by hand
from the tree stage to the global route at 4 to 8 threads: the tree with gate
drivers and delay padding (two trials), then placement with the calendar pin
drivers at their pins, the tree and the global route on it. Its figures are
from placement or global-route parasitics. The stages' scripts are those of
commit 7ac182b.

Cause
=====

R3's routed tree spread the registers' clock from 1.64 to 4.36 ns at slow. The
latest branch ran through a clock gate that drove its branch's first buffer
over 0.2 pF (0.909 ns, a 1.26 ns transition at its output), then through three
buffers that the column rules had added after the tree builder's own balance.
The tree builder had balanced the gated branches with four delay buffers ahead
of the free registers, but the mouth splits, the fanout limit and the SRAM
buffers all came after it, so nothing balanced the result.

Hold repair after the tree was dominated by the SRAM inputs. The SRAM holds
``A_ADDR`` and ``A_DIN`` 0.85 ns after its clock at slow and 0.34 ns at fast,
and with its clock level with its registers those paths needed delay cells
(worst -0.98 ns before repair, TNS -218.6 ns).

R3's global route overflowed by 99 on Metal3 and Metal5 within 50 um of the
mouths of channels 2 and 3, one or two tracks over a capacity of 24 to 26.

Fix
===

- Each clock gate moves beside its branch's first buffer (201 gates).
- Every tree net's loads are padded with ``buf_4`` chains to the latest of them,
  from the leaves up, at slow; three rounds, and one after the tree's repair.
- The SRAM clock pins are balanced 0.5 ns ahead of the registers.
- The driver of each calendar input pin goes to the pin (504 cells).
- Global-route adjustment: Metal3 0.2 to 0.15, Metal5 0.15 to 0.1. A first
  attempt lowered only the mouths' adjustment by region; the router then
  warned of capacity underflow (GRT-0113, 252 times) and was stopped.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (after its tree)
     - P13
   * - register clock at slow, after the tree
     - not reported by R3's tree stage (routed: 1.64 to 4.36 ns)
     - 3.52 to 3.88 ns (0.36 ns)
   * - register clock at fast, after the tree
     - (routed: 0.73 to 1.89 ns)
     - 1.74 to 2.16 ns (0.42 ns)
   * - port registers off the mean, slow / fast
     - (routed: 1.189 ns at slow, 82 of 1,077 over 0.5 ns)
     - 0.155 / 0.200 ns, none over
   * - SRAM clock pins at slow
     - 1.64 to 3.06 ns routed
     - 3.18 to 3.38 ns, 0.3 to 0.5 ns ahead
   * - pad buffers
     - none
     - 492
   * - hold before repair after the tree, slow
     - -0.981 ns, TNS -218.6 ns
     - -0.284 ns, TNS -89.9 ns
   * - hold buffers after the tree
     - 4,365
     - 3,292
   * - setup after the tree, slow
     - -1.111 ns
     - -0.249 ns
   * - global route overflow
     - 99 (11 min)
     - 0 (3 min)
   * - global route setup at slow, hold at slow and fast
     - -2.107, -1.384, -1.392 ns
     - -0.735, -0.549, -0.646 ns

The tree stage's table (``cts_branches.txt``) lists 1,077 port registers, the
sign-off's count. Read on R3's final database with its slow parasitics, the
same table gives 82 of them over 0.5 ns and 1.189 ns at worst, the sign-off's
figures for R3.

What was not reached
====================

- Skew: 0.36 ns at slow and 0.42 ns at fast against an aim of 0.3 ns. The
  spread left is inside single leaf nets and the gated branches (west gated
  0.35 ns), which padding from the leaves up does not reach.
- Insertion: about 3.7 ns at slow against an aim of about 2 ns. The tree
  builder's H-tree is 11 buffers deep and the padding only adds delay. A trunk
  placed from the floorplan was not built.
- Hold buffers fell by a quarter, not sharply. The rest are on port inputs
  (``input_record``, the vector stage) and on scan hops, with the 50 ps margin.
- None of this was routed in P13; the next full run carries it.
