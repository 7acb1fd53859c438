Top power: 74 mW in r17 and 99 mW in r22
========================================

The sign-off power of the top rose from 74.46 mW (r17) to 99.32 mW (r22) with no
change of RTL behaviour, bench workload or clock tree between them. We rebuilt the
committed flow of r17 (``16ef6f1``) in a separate work tree and ran only the power
check on it, then ran the same check on the current top (r27), each with its own
output folder. Neither had a sign-off run of the partition in its build folder.

==================================== =========== ===========
power check, workload, mode func, TT  r17 rebuilt r27
==================================== =========== ===========
total                                 74.46 mW    73.97 mW
macros (buffer macros, partitions)    69.56 mW    69.56 mW
combinational cells                   3.50 mW     3.02 mW
clock tree                            0.92 mW     0.90 mW
registers                             0.48 mW     0.48 mW
leakage (in the figures above)        2.07 mW     2.07 mW
==================================== =========== ===========

The rebuilt r17 repeats its recorded 74.4624 mW to the last digit, so the rise did not
come from the tools or the bench. Per instance, the 16 buffer macros take 37.56 mW by
their typical Liberty and 32 mW more by the 2 mW each that the specification's limits
add for them, and the four partitions take nothing: their timing views carry no power.
The top's own cells take about 4.4 mW, and the repair buffers of r27 (2,696 hold
buffers at 0.86 mW) less than those of r17 (3,516 at 1.32 mW).

The sign-off command counts each copy of a hardened block with the power of that
block's own sign-off run, when that run has passed on the same GDS. r17 was made while
the partition's own run had not yet passed, so its copies counted at zero. r22 was the
first top run after the partition's r21 passed, and added four copies of its 6.25 mW,
25.0 mW in all. That leaves 74.32 mW for the top's own cells and macros in r22, within
0.2% of r17, so the partitions account for the whole rise. No design fault lies behind
it, and 99 mW is the figure that includes the partitions.
