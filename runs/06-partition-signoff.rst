Runs r12 and r13: routed partition and its sign-off
===================================================

The partition was taken from placement through the clock tree of r06, setup and hold
repair against the built tree, global and detailed routing on M2 to M6, antenna
repair, filler cells and the GDS merge, and then through the full sign-off. Both
routes ended with no overflow and no violation from the router's own check.

First sign-off (r12)
--------------------

Timing, DRC, LVS, IR drop and every layout check passed. The electrical check failed
on the scan outputs::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0],
      scan_out[1], scan_out[2], scan_out[3], scan_out[5] and 2 more

Port buffering runs at the start of global placement, while the RTL still ties every
``scan_out`` low, so those ports got no buffer. The chains are stitched afterwards and
end on the port itself, and the last flop of each chain also feeds functional logic.
The stitch now puts a buffer on every scan output that ends on its port, of the same
cell as the other output buffers, placed at the pin and legalized with the rest.

The same run also showed that the earlier fault on ``scan_out[0]`` was gone. The tie
cell that held it low also holds the test enable of the divider's leaf gate, so the
net stayed after the chain took the port, and it still carried the port's name. A
netlist written from the DEF then drove the port from the tie as well. The stitch
renames that net, and the structure check passed.

Every pending row of the partition except the bench's own was left with nothing
failing under it, and those rows were removed.

Second sign-off (r13)
---------------------

This run also took the partition outline of 1.92:1, which the floorplan now uses, so
the tree is about 15 ps longer than in r06. All timing, electrical, layout, DRC and
LVS checks passed. The lines below are from the sign-off report:

.. code-block:: none

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 12709 markers lie in 11 rules that stock blocks break too, and are not judged
   FAIL  bench        14 of 15 items passed
         fail run/test=reset: BENCH FAIL: 5 errors, after: ERROR edge 8718: trim_load 1111 in reset, 3 edges after rst_n fell
   FAIL  gatesim      20 of 24 items passed
         fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 errors, after: ERROR edge 507: shift: dsp sample group 0 half 0 lane 0 is 16 for input 34
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL adccal_part (not signed off): 22 passed; failed: bench, gatesim; open: coverage, mutants

========================= ============ ============
figure                    r12          r13
========================= ============ ============
setup slack, SS           +49.0 ps     +58.8 ps
hold slack, FF            +7.9 ps      +9.9 ps
clock skew                7.5 ps       9.3 ps
port skew                 5.0 ps       5.2 ps
clock latency, SS         195 ps       211 ps
clock slew, TT            23.2 ps      27.3 ps
IR drop                   0.36%        0.33%
cell area                 2,045.4 um2  2,037.3 um2
utilization               63.5%        63.5%
router violations         0            0
DRC (judged)              0            0
electrical                fail         pass
========================= ============ ============

The three domains arrive together. At the slow corner the mean register arrival in
r13 is 207.2 ps for ck_adc, 209.2 ps for ck_div2 and 211.2 ps for ck_div4, and at the
fast corner 116.6, 117.6 and 119.0 ps. The partition's subtree therefore stays about
60 ps inside the 270 ps that the plan gives it, and the offset between domains is
under 5 ps against the plan's 20. Within a domain the registers lie at most 41 ps apart (rising edges, 187 to 232 ps)
at the slow corner with the 5% derates on both edges (9.3 ps by the sign-off skew
figure, which counts pairs of registers joined by a path). The worst hold slack of
9.9 ps leaves room for the 4 to 6 ps that hold inside a block loses in flat timing.

The one-period crossings between domains keep their margin at both corners. The
figures are the worst register-to-register paths of each pair of clocks, without port
and scan paths, from the flow's own report on the extracted routed partition:

========================================= ========= ========= ========= =========
crossing                                  setup SS  hold SS   setup FF  hold FF
========================================= ========= ========= ========= =========
ck_div4 to ck_adc (coefficient move)      +556.0    +70.9     +721.1    +28.0
ck_adc to ck_div2 (gearbox hand-over)     +662.7    +41.5     +768.1    +14.9
ck_adc to ck_div4 (into the LMS bank)     +448.6    +94.4     +633.5    +48.2
========================================= ========= ========= ========= =========

What failed is in the bench, not in the layout. The reset run fails on the RTL as
well, on ``trim_load``, which the top's trim writer drives. The shift run expects the
lanes to carry samples while ``scan_en`` is 1. That holds for the RTL, which has no
scan muxes, but in the routed netlist every flop then takes its scan input. The
converge run misses at seed 3 on the synthesized and the routed netlist alike. The
coverage was not counted while the reset run fails, and the mutant score rose from
66.7% to 80% with the bench's twelve runs. Each of these stands in the pending list
with its figure.

A third run (r14), started by ``make signoff-part`` on the committed flow, found
the same layout with every figure equal to r13's, so the record check passed. With the
bench's later runs the reset run and the coverage passed (114 of 114 lines, 32 of 32
branches), and the bench and coverage rows left the pending list. The shift run and
the converge run at seed 3 still fail in gate simulation, and 24 of 30 mutants are
caught against 85%.

Not checked here: flat timing of the partition inside the top, and the partition's
abstract views against the flat netlist.
