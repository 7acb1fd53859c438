Runs r02 to r04: first placement of both levels
===============================================

The partition and the top were taken through floorplan, power grid, scan swap, global
placement and scan stitch on the designed floorplans, with the slow corner, scan flops,
clock gates, 5% derates and 30 ps setup uncertainty. The partition was placed first,
and the top used an abstract made from its placed database.

Partition (r02)
---------------

The core came out at 3,254.8 um2 for 1,946.7 um2 of cells, 59.8% against the 58%
target once placement had added its port buffers. Timing met at every clock with
estimated parasitics:

======= ========== ======= =====
clock   period ps  WNS ps  TNS
======= ========== ======= =====
ck_adc  888.9      +39.0   0
ck_div2 1,777.8    +127.8  0
ck_div4 3,555.6    +127.4  0
======= ========== ======= =====

The 2,815 scan flops were stitched into 8 chains of 351 or 352 flops. The floorplan
and placement checks passed.

Top (r03, r04)
--------------

The first top outline gave every gap between groups a share of the room that the
utilization target left, and the floorplan check failed::

    utilization 48.2% (target 52%)
    FAIL utilization 48.2%, more than 3 points from 52%

The outline had been sized from the synthesized cell area, and placement then added
port buffers and buffers behind tie cells that the sizing had not counted, while the
wide gaps between groups held no cells. We gave the north channel ten rows for the
port buffers and the update and register buses, counted the growth that placement
adds, and let the target set the width of the east strip alone. The next placement
(r04) read 52.2% and passed the check.

========= ========== ======= =========
run       utilization ck_adc WNS  core um2
========= ========== ======= =========
r03       48.2%      +23.3   25,906
r04       52.2%      +103.1  25,050
========= ========== ======= =========

Not checked at this stage: hold (no clock tree yet), routing congestion and the
partition's final views.
