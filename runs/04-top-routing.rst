Runs r07 to r09: routing the top
================================

The top was taken from placement through the clock tree to routing on M2 to M7, with
the routed partition's abstract and its slow and fast views. The partitions block M1
to M6 over their whole outline, and M7 runs north and south, so every route between
groups that runs east or west has to pass in the north or the south channel.

North channel (r07)
-------------------

With the north channel cut to ten rows for the utilization target (r04), the global
route failed after the repairs that follow it. The router found 485 nets that had to
cross a strip from (205.2, 7.4) to (215.5, 88.3) um, and only 416 tracks across it.
The strip lies at the east end of partition 2, where the register bus from the
decoder in the east strip and the update bus from the aligner run on to the
partitions' north pins, next to the 1,024 ``dsp_data`` port buffers. We gave the
north channel back the plan's 4 um (15 rows). Placement utilization fell from 52.2% to
50.2%, which the floorplan check accepts (52% within 3 points), and it ends at 53.6%
once the tree, the hold buffers and the router's repairs are in.

Macro pin edges (r08, r09)
--------------------------

The global route of r08 ended with no overflow, but the detailed route did not close
and left 1,971 violations after 15 rounds. All of them lay on M4 and V5 along the west edge of the unmirrored macro of columns 0,
2 and 3 (x = 15.12, 160.27 and 232.85 um): metal spacing, shorts and end-of-line
keep-outs between the read and write pins and the macro's own M4 supply bars, which
alternate with the pins. The router had dropped a via from M5 onto each pin, and the
via's landing broke the rules against the bars next to it. Column 1 was clean, because
a pair of M5 supply straps happens to cover its pin edge and left the router no M5
there, so it entered the pins on M4 from the channel.

A global-route hook now puts an M5 routing obstruction on a strip along each macro's
pin edge, 0.3 um inside the macro and 0.1 um into the channel. A trial detailed route
on the r08 global route went from 1,971 violations to none, and the full run r09
routed clean in under a minute.

==== ========================= ======== ========== ==========
run  change                    overflow violations util. (placed)
==== ========================= ======== ========== ==========
r07  north channel 10 rows     failed   not routed 52.2%
r08  north channel 15 rows     0        1,971      50.2%
r09  M5 off the macro pin edge 0        0          50.2%
==== ========================= ======== ========== ==========

Not checked here: the DRC deck on the merged GDS, which only the sign-off run reads.
