Runs r34 to r36: release 2.0, the 1.25 GHz base with spare cells
=================================================================

Release 2.0 runs the release 1.1 function with ck_adc at 800 ps and ``REF_LATENCY`` up
to 225, as a new base of both levels in the 1.0 outlines and pin order, with spare
cells in both levels (specification, section Release 2.0). The 2.0 sources are the 1.0
RTL and testbench with the 1.1 patches and ``release2/rtl.patch`` applied, in a copy
under the build folder. The 2.0 levels are the flow variants ``adccal_part_1250`` and
``adccal_top_1250``, whose settings include those of the 1.0 levels. The 1.0 and 1.1
layouts were rebuilt in the same work tree before any 2.0 change, and their DEFs were
bit for bit those of r32 (``a01eefc0``, ``0ed8690d`` and ``aba1ff30`` by MD5).

Before any change, ``make timing-800-base`` timed the 1.0 partition and the 1.1 top
with the 2.0 constraints (``runs/16-timing-at-800ps.rst``). Only the two ck_adc register
rows failed: the lanes' multipliers at -26.9 ps, 11 to 18 cells deep and mostly RVT,
and the aligner's capture at -25.3 ps. Both classes were to be closed by the
threshold choice, the capture also by its clock, and no path needed an RTL change.

Synthesis at 800 ps
-------------------

Both levels are synthesized at 800 ps with the RVT, LVT and SLVT libraries of the slow
corner. The synthesis picks the threshold of each cell by slack, and since the three
flavours of a function share a footprint, the area does not grow:

=========== ============ ============ ====== ====== ====== ============================
level       release      cells        RVT    LVT    SLVT   estimate at its clock
=========== ============ ============ ====== ====== ====== ============================
partition   1.0, 889 ps  11,402       9,919  1,483  0      +98 ps, area 1,675.9 um2
partition   2.0, 800 ps  11,296       8,780  1,569  947    +81 ps, area 1,665.7 um2
=========== ============ ============ ====== ====== ====== ============================

The partition (r34a)
--------------------

The first 2.0 partition, in the fixed 1.0 outline and without spares, routed with no
overflow and no violation. The flow's routed timing gave +28.0 ps of setup at the slow
corner and +10.2 ps of hold at the fast one, and the sign-off command's slack on it
was +33.3 and +9.7 ps. The lane paths, which failed by 26.9 ps in the 1.0 layout,
now lead the worst paths at +30.7 ps with mostly LVT cells::

    1   30.7   lane_gen[7].u_lane.gain_q[2]  lane_gen[7].u_lane.low_product_q[11]  ck_adc > ck_adc  19  FAx1 8, INVx1 4, INVxp67 2  1/16/3  0%  0%  -6.0  lane datapath

(Vt is RVT/LVT/SLVT over the path's cells.) No sizing step beyond the flow's own repair
was needed. With the ten spare groups the placed cells take 1,951.4 um2 of the
1,978 um2 budget (60.2% of the core).

The top (r34b to r34d)
----------------------

The first 2.0 top, without spares, met setup (+28.2 ps on ck_adc, +15.3 ps on ck_div4)
and, at the sign-off command, hold by +10.0 ps. With the spares in (r34c) the flow's
hold failed at 13 endpoints, and the clock report showed why::

    [INFO FLW-0995] u_divider.u_gate_div4.u_icg/CLK: 729 sinks at 888.9 ps
    [INFO FLW-0991] Partition registers at 461.1 ps (view 226.6 ps), latest branch 888.9 ps.
    [INFO FLW-0992] clock_pair_west6615: 16 delay buffers

Global placement had put the ck_div4 gate at (6.9, 4.1) um, beside the clock corner,
and the ck_adc leaf gate and the aligner's gate some 70 um west of the trunk's middle.
The trunk script takes the top's gates to stand beside its middle, where 1.0's
placement had left them. Every other branch was then delayed to the latest, 889 ps,
which took 400 ps of insertion and broke hold. The same drift showed in a trial build
without spares, so it came from the 2.0 netlist and not from the spares.

The fix (r34d, ``flow/adccal_top_1250/place_clock_gates.tcl``) fixes the six clock gates
in one row above the trunk's middle through global placement and frees them again for
legalization. The branches then came together at 480 ps:

==================================== ============== ==============
figure                               r34c           r34d
==================================== ============== ==============
latest branch at the balance         888.9 ps       480.0 ps
delay buffers on the partition pairs 16 and 17      1 and 1
setup, slow, ck_adc / ck_div4        +28.4 / +21.5  +62.2 / +50.9
hold, fast, worst (flow)             -7.3 ps        +13.7 ps
==================================== ============== ==============

Hold in the flow also counts paths that sign-off holds still (``test_mode``) or does not
time in the func mode (scan inputs), which made up most of r34c's misses.

Spare cells
-----------

The partition has 10 groups of one flop on a 2 by 5 grid, and the top 31 groups of two
flops, 16 on an 8 by 2 grid and 15 among the cells of the decoder, trim writer and
aligner. From the floorplan checks of r34::

    spares 10 groups, 10 flops, 12.1 um2
    spare groups by region, 2 by 3 from the south-west, row by row: 2 2 1 1 2 2
    spare flops by clock source: u_divider.u_gate_div4.u_icg 6 u_divider.u_gate_leaf.u_icg 4
    utilization 1951.4 um2 of placed cells (budget 1978 um2)
    check_floorplan adccal_part_1250: passed (2825 scan flops in 8 chains, 10 spare groups)

    spares 31 groups, 62 flops, 48.8 um2
    spare groups by region, 4 by 2 from the south-west, row by row: 3 5 3 4 2 4 4 6
    spare flops by clock source: u_divider.u_gate_div4.u_icg 50 u_divider.u_gate_leaf.u_icg 12
    check_floorplan adccal_top_1250: passed (1002 scan flops in 4 chains, 31 spare groups)

The check fails on four bad inputs: the spares of one region removed (both levels), a
spare flop unclocked, and a partition over its area budget. The tree builder hung every
spare flop on a leaf of its domain, and the scan shift run passes through all 36
chains with the spare flops in them.

The recorded run (r34)
----------------------

``make signoff-1250 SIGNOFF_FLAGS=--record`` in the work tree at ``ae6aa29`` (with the
make targets of ``f77d5c2``) signed off both 2.0 levels and recorded their figures::

    SIGNOFF PASS adccal_part_1250: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal_top_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check held both layouts to the routed 1.0 DEFs for ports, pins, pin order
and outline (``frozen 4 of 4 items passed``), and the top's levels check read the 2.0
partition's run. The project's checks ran on the same layouts with
``REL20_CHECK_SETTINGS`` and passed, as did their planted faults.

The release runs (r35 and r36)
------------------------------

We cloned commit ``fb370b5`` into an empty work tree with an empty build folder and ran
``make signoff`` without flags (r35). Both partitions and the 1.0 top passed, and then
the 2.0 top failed its frozen check::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/adccal_top/final/adccal_top.def

The two chains run side by side, and the 2.0 top's start, the routed 1.0 top, is
built by the other chain, which had not routed it yet. In the work tree it had been
there all along. We stopped r35. Commit ``1d70300`` makes ``make signoff`` route both
1.0 levels before the chains start, and gives the 2.0 sign-off targets the same
prerequisite for a run of their own.

We cloned ``1d70300`` the same way and ran ``make signoff`` without flags (r36), so that
every configuration was held to the committed figures. It ended with all five
signed off and every project check passing::

    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adccal_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The DEFs of r36 are bit for bit those of r34 for the 2.0 levels (``14a47aea`` and
``4a89103e``), of r30 for the 1.0 levels and of r32 for the ECO. The 2.0 chain's checks
from its log::

    RESET PHASE PASS: 12 runs
    FLAT TIMING PASS
    FLAT RELATIONS PASS
    CLOCK SKEW PASS
    VT SHARE PASS: SLVT at most 35% of cells at every level
    SCAN SHIFT PASS
    check_floorplan adccal_part_1250: passed (2825 scan flops in 8 chains, 10 spare groups)
    check_floorplan adccal_top_1250: passed (1002 scan flops in 4 chains, 31 spare groups)
    BENCH NETLIST 1250 PASS: 24 runs     (synthesized netlists)
    BENCH NETLIST 1250 PASS: 24 runs     (routed netlists)

and each of the six planted faults of those checks failed as it must (``fault caught``).
The flat timing has 46 groups, one more than 1.1's. Stitched again, two of the top's
chains now begin at ck_adc registers of the reset logic (``u_reset_phase.u_sync.stage1``
and ``u_reset_phase.div_sync``), whose scan inputs are timed from ``scan_in[32]`` and
``scan_in[35]`` (+261.3 ps setup, +62.7 ps hold at the slow corner).

``signoff run --release`` passed for both 2.0 levels, each with its own ``--out``, on
the layouts of r34 in the work tree, which r36 reproduced bit for bit::

    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

After r36, ``make handoff`` in its work tree built the views of releases 1.0, 1.1 and
2.0 from the r36 layouts and sign-off runs and read each back in 73 minutes. Every
stand-alone SDC kept each endpoint's slack within 1 ps, every Liberty arc stayed
within 3 ps of the layout, each GDS matched its LEF, and each release's pin table
equals ``doc/top_pins.rst``::

    HANDOFF SDC PASS 2.0 adccal_top func fast
    LIBERTY ARCS PASS 2.0 adccal_top fast (limit 3 ps)
    doc/top_pins.rst matches the release 2.0 layout

Before that, on the r34 layouts in the work tree:

``make handoff-views handoff-sdc handoff-check HANDOFF_RELEASES=2.0`` built the 2.0
views in ``build/handoff/2.0`` of the work tree, on the same layouts, and read each
back. Excerpts::

    HANDOFF SDC PASS 2.0 adccal_part func slow          (12 files, both levels, both modes, three corners)
    read_views: netlist adccal_part.v, 742 ports, 13162 instances
    read_views: LEF size 43.308 by 81.0 um
    read_views: adccal_part PASS
    LIBERTY ARCS PASS 2.0 adccal_top slow (limit 3 ps)
    doc/top_pins.rst matches the release 2.0 layout

The two bad constraint inputs of ``make test-handoff`` (the late derate and the
``scan_out`` budget taken out) fail on the 2.0 files of both levels::

    fails as expected on tests/cases/handoff_sdc_no_late_derate.sed (adccal_part.func.slow.sdc of release 2.0)
    fails as expected on tests/cases/handoff_sdc_no_scan_out_budget.sed (adccal_top.func.slow.sdc of release 2.0)

Release 1.1 against release 2.0
-------------------------------

The 1.1 columns are the 1.0 partition and the ECO top of r32, the 2.0 columns the
layouts of r34. Slack is in ps.

=================================== ================== ================== ================== ==================
figure                              partition 1.1      partition 2.0      top 1.1            top 2.0
=================================== ================== ================== ================== ==================
clock                               888.9 ps           800 ps             888.9 ps           800 ps
setup, slow / typical / fast        +62.0 / +244.4 /   +37.1 / +150.8 /   +60.8 / +230.4 /   +57.9 / +171.1 /
                                    +276.5             +183.4             +287.5             +224.7
hold, slow / typical / fast         +34.4 / +18.3 /    +33.9 / +17.6 /    +40.7 / +22.7 /    +48.6 / +27.2 /
                                    +9.4               +8.1               +10.6              +13.3
worst hold, any mode                +8.1 (shift)       +7.6 (shift)       +10.6              +13.3
worst setup path                    lane multiplier    lane multiplier,   lane (flat)        aligner capture to
                                                       1/16/3 cells by                       ck_div4, +51.3 alone
                                                       Vt, +30.7 alone
SLVT share                          2.8%               5.9%               2.6%               3.5%
cells after synthesis               11,402             11,296             5,343 (reference)  5,364
placed cells, cell area             12,999,            13,162,            17,513,            17,489,
                                    2,034.4 um2        2,054.3 um2        1,780.9 um2        1,801.5 um2
utilization, placed / routed        60.0% / 63.4%      60.2% / 64.0%      51.8% / 56.9%      52.3% / 57.0%
spare cells                         none               10 groups,         none               31 groups,
                                                       10 flops, 12.1 um2                    62 flops, 48.8 um2
insertion (flat), ck_adc / div2 /   as the top         as the top         426 / 424 / 465    469 / 468 / 538
div4
skew (flat), worst domain /         4.8 to 10.1 in     4.2 to 8.6 in      58.5 / 50.2        90.1 / 86.3
crossings                           each instance      each instance
power, workload at TT               6.04 mW            6.32 mW            98.1 mW            107.8 mW (macros
                                                                                             at 2.25 mW)
static IR drop                      0.27%              0.29%              1.39% VDD,         1.55% VDD,
                                                                          1.23% VSS          1.38% VSS
DRC (judged rules)                  0                  0                  0                  0
LVS                                 clean              clean, 14,022 nets clean, 21,442 nets clean, 21,059 nets
=================================== ================== ================== ================== ==================

Project checks on 2.0
---------------------

``make signoff-checks-1250`` on the r34 layouts:

=============================== ===========================================================
check                           result
=============================== ===========================================================
four-state reset, divider phase 12 runs pass on the 2.0 netlists; the untied phase fault
                                fails
flat timing, slow and fast      46 groups pass at 800 ps, worst setup +37.1 ps, hold
                                +7.2 ps (``runs/flat_timing_1250.rst``); partition 2's
                                ck_div4 500 ps late fails
clock relations                 all nine pairs of the three functional clocks timed at
                                both corners, at one period of the faster clock; a
                                period 10% long fails
clock insertion and skew        pass (``runs/clock_skew_1250.rst``), with the figures above
SLVT share                      5.9% and 3.5%; all-SLVT fails
scan shift                      36 chains, 12,302 flops, spare flops included; a cut
                                chain fails
utilization, routed top         57.0%, 0.2 points above the routed 1.0 top
floorplan                       both levels pass, with the spares' count and spread
``REF_LATENCY_MAX`` runs        24 runs pass on the synthesized netlists and 24 on the
                                routed ones; a decoder that takes 226 fails
=============================== ===========================================================

What was not run
----------------

* No metal-only change was tried on the spare cells.
* The equivalence checker was not run on the 2.0 netlists. The sign-off command's
  equivalence and RTL checks passed on both.
* The four-state reset and phase runs on the 2.0 netlists keep their bench's 888.9 ps
  clock. They run without cell delays, so the period does not change what they check.
* The threshold trial of ``runs/16-timing-at-800ps.rst`` was not checked for hold or
  leakage, and the 2.0 levels do not use it: synthesis chose the thresholds.
