Runs r09 to r11: clock tree of the top
======================================

The top's tree is built by the flow's hooks in three parts:

* a trunk of fixed BUFx12f buffers from the clock mux at the southwest corner along the
  south channel, split at the middle of the row and at the middle of each pair of
  partitions, so that the four partition clock pins see the same wire and the same
  buffers
* a branch from the middle of the trunk to the top's five clock gates, which stand
  together there, and one to the 17 registers of the reset and phase logic
* trees built by the tree builder below each gate, with a strong buffer behind the
  gate, and the macros' clock pins on buffers of their own (one for each pin, one for
  each column in its pin channel, one between each pair of columns)

The macros' clock pins are taken off their nets before the tree is built, because the
tree builder would clock them well ahead of the registers, and come back afterwards.
Every branch is then delayed by a chain of delay buffers to the latest of the
partitions' registers and the top's branches. The partitions' registers are their
clock pin's arrival plus the delay that the partition's slow view gives behind the
pin (208 ps at the pin's slew). The forwarded clocks are delayed to the mean ck_div4
register arrival.

What moved the results
----------------------

* The clock gates from synthesis were ICGx2 cells, each slowed to 60 to 100 ps by the
  tree behind it. ICGx4 and a BUFx12f behind each gate took 20 to 75 ps off every
  gated branch, and the latest branch came down from 662 ps to 516 ps.
* The aligner's gate sat on a leaf of the ck_div4 tree, so its tree was stacked on a
  whole ck_div4 tree. It now takes ck_div4 from the root.
* In r09 the repair after global routing put three buffers on the long wire from the
  gates' branch buffer to two of the gates, and the extracted partitions came out
  60 ps ahead of the top's registers. Long clock wires are now repaired before the
  balance is measured, and the balanced branches are kept from later repair (r10).
* Placement estimates put the long wire to ``cfg_clk`` about 35 ps later than
  extraction does. A hook after detailed routing now measures both forwarded clocks
  on extracted parasitics and adds or takes out one delay buffer of their chains,
  then routes those nets again (r11).

Results
-------

Arrivals are late, with the 5% derates, on the extracted layout of r11, from the flow's
clock report at each corner in a session of its own::

    CLOCK ARRIVALS at slow, late, ps
    sinks           count    least     mean     most
    partitions          4    425.2    439.7    454.6
    ck_div4           789    424.8    438.3    460.2
    ck_adc            143    415.6    429.1    479.1
    ck_div2             7    407.8    408.0    408.3
    ck_div2 wclk       16    437.1    447.2    458.9
    ck_div4 rclk       16    452.1    455.6    460.1

============================ ======== ======== ======== ==========
figure                       r09 slow r11 slow r11 fast limit
============================ ======== ======== ======== ==========
ck_adc insertion             517      479      263      595
ck_div2 insertion            459      455      258      714
ck_div4 insertion            508      460      270      714
ck_adc skew                  93       64       23       100
ck_div2 skew                 35       47       27       100
ck_div4 skew                 85       35       26       100
skew over all three clocks   93       71       38       100
``trim_clk`` from the mean   -43      -3       -23      30
``cfg_clk`` from the mean    -101     -10      -20      30
============================ ======== ======== ======== ==========

Skew and insertion count the top's registers and the partitions' registers as their
view gives them, from 183 to 208 ps behind the pin at the slow corner. The macros'
write clock lies 7 ps after the partitions' mean at the slow corner. These figures are
the top's own estimate. The flat timing of both levels is the reference, and was not
run here.

Routed timing of r11 (extracted, both corners, the partitions by their views):

====== ======== ======== ========= =========
corner clock    setup ps hold ps   failing
====== ======== ======== ========= =========
slow   ck_adc   +73.5    +48.0     0
slow   ck_div2  +344.3   +83.8     0
slow   ck_div4  +81.0    +47.4     0
fast   ck_adc   +279.7   +15.4     0
fast   ck_div2  +609.0   +28.6     0
fast   ck_div4  +441.1   +14.3     0
====== ======== ======== ========= =========

Hold repair added 2,857 buffers, every one of them on the inputs of the macros, about
three for each of the 1,024 write bits.
The router's repair after global routing added about 3,400 more on nets into and over
the partitions. The top's own cells came to 1,832 um2, 54.0% of the core outside the
partitions with the macros.
