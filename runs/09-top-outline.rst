Runs r24 to r28: the top outline at its utilization target
==========================================================

The top of r23 was 284.3 by 93.4 um (26,555 um2), 1% over the die-area goal of
26,300 um2, and by the specification's definition of top utilization it stood at 48.8%
at the floorplan, not the 50.2% that an older run had given. The partition had become
1.92:1 since that run, so its outline no longer set the top's width as planned, and the
east strip was already at its least width. The goal and the 52% target both asked for
about 727 um2 less core outside the partitions.

r24 is the committed flow rebuilt from an empty build folder. Its routed layout was
read region by region with ``scripts/channel_occupancy.tcl``, which reports the cell
area and the share of each routing layer's tracks used in every channel, gap and strip
between the partitions and the macro columns:

================================== ======== ====== ====================================
region (r24)                       width    cells  most used layers, share of tracks
================================== ======== ====== ====================================
behind a west macro column (3x)    2.48 um  0-1%   M5 2-3%, M7 2%
macro column to partition (4x)     2.44 um  4%     M4 13%, M5 10-11%
macro pin channel (4x)             5.46 um  30-51% M3 27-45%, M5 32-47%
east strip                         2.70 um  25%    M3 25%, M5 29%
south channel                      6.02 um  28%    M4 26%, M6 22%
north channel                      4.24 um  31%    M4 49%, M6 38%
================================== ======== ====== ====================================

The gaps behind the west macro columns held almost nothing. The partition has no pin
on its east edge, and the mirrored west column faces away from it, so the gap serves
neither. The gaps between a macro column and its partition carry ``buf_data``
straight across on M4 to M6 and hold only the edge of a halo.

* **r25** removed the gap behind each west column (``GROUP_GAP_UM`` 0) and let the east
  strip shrink to 2.16 um. The floorplan reached 51.6%, but nine gcell edges
  overflowed by one track at the north end of the east strip, where the decoder's
  buses turn into the north channel.
* **r26** set 1.08 um between macro column and partition and put the east strip's
  least width back to 2.7 um. The floorplan then sizes the strip to the 52% target,
  which gave it 6.4 um and relieved the decoder's corner. One gcell edge overflowed by
  one track in the south channel at partition 0's southwest corner, where the west
  group's reference, reset and scan wires turn east.
* **r27** raised the south channel by one row to 6.27 um. The global route then had no
  overflow, and the detailed route no violation.

=============================== ============== ============== ==============
figure (flow's routed report)   r24            r26            r27
=============================== ============== ============== ==============
die                             284.3 x 93.4   276.3 x 93.4   275.5 x 93.7
die area                        26,555 um2     25,814 um2     25,812 um2
core aspect                     3.09:1         3.00:1         2.99:1
utilization at the floorplan    48.8%          52.0%          52.0%
global route overflow           0              1              0
setup, slow                     +66.3 ps       +47.3 ps       +67.2 ps
hold, fast                      +11.2 ps       +12.5 ps       +12.9 ps
=============================== ============== ============== ==============

The placed r27 passes the floorplan check at 51.9% against 52% and the placement
check. In r27 the east strip holds 8% cells and at most 12% of any layer's tracks, and
the narrowed gaps at most 15%.

The reset fix that followed changed the top netlist slightly, and on the r27
floorplan its placement came out 10% longer (HPWL 136,065 um against 123,866 um in
r17). The repair at global route then added 6,310 buffers, against 3,401 in r17,
mostly at the macro pins of groups 2 and 3, and the incremental route stopped with
over 13,000 congested gcells there (GRT-0232). The pin channels were the busiest
regions of r27 (40 to 52% cells, up to 48% of the M5 tracks) and the east strip the
emptiest, so **r28** widened each pin channel by two M5 columns to 6.26 um and let the
target take the area back from the east strip, which returned to its least width of
2.7 um. Placement came to 119,502 um, the repair to 3,100 buffers and the global
route to no overflow.

=============================== ==============
figure (flow's routed report)   r28
=============================== ==============
die                             276.0 x 93.7
die area                        25,863 um2
core aspect                     2.99:1
utilization, floorplan/placed   52.0% / 51.8%
global route overflow           0
setup, slow                     +135.8 ps
hold, fast                      +7.8 ps
=============================== ==============

The slack figures are the flow's own, before sign-off.
