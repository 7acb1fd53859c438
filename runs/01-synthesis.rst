Run r01: first synthesis and the gain width
===========================================

Both levels were synthesized at full size from the first complete RTL, at the slow
corner with RVT and LVT cells, and the partition was then synthesized once for each
accepted ``GAIN_WIDTH``. The top's own logic does not depend on the width.

========== ======================== ===== ============ ====================
GAIN_WIDTH partition logic cells    flops area (um2)   top own logic cells
========== ======================== ===== ============ ====================
5          9,569                    2,687 1,464        5,361
6          9,851                    2,719 1,518        5,412
7          10,496                   2,767 1,596        5,433
8          11,059                   2,799 1,666        5,387
========== ======================== ===== ============ ====================

Every width gives under half of the planned 23,000 cells per partition, and the top's
own logic is about 5,400 against a planned 14,000. The plan's estimate assumed one
adder for each of the 48 accumulators. The bank applies one update at a time, so it
shares three adders between the 16 lanes, and the lanes need about 260 cells each.
We set ``GAIN_WIDTH`` to 8, the accepted width nearest the plan, and added no logic to
reach a size.

All flops map to DFFHQN, so the layout can swap each for a scan flop. No latch and no
DFFHQx4 appears, and every instantiated clock gate is kept, the always-enabled leaf
gate under a don't-touch. The SLVT share is 0% after synthesis.

Synthesis aims at 90% of each period with a 5% derate. The partition met that aim with
94 ps to spare, its worst path running through a lane multiplier (``gain_q`` to
``low_product_q``). Both synthesized netlists were proved equal to the RTL by the
equivalence checker, and a copy with one AND2 made an OR2 failed as it must.

Not checked in this run: timing with wires, and the top's timing against real
partition views (a placeholder view with ideal clocks stood in).
