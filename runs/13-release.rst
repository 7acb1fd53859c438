Run r30: the release run
========================

We cloned commit ``1bbcb3d`` into an empty work tree with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record``. It synthesized and laid out both levels
and ended::

    SIGNOFF PASS adccal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adccal_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures are ``runs/signoff.csv``. With them in place,
``signoff run --release`` passed at both levels, now with the record check::

    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty. The routed DEFs of both levels are identical to those
of the work tree's own build of the same commit.

Two earlier release runs failed and led to r29 and r30. On r28 the top's VDD drop
came to 2.007% at group 0's macro 3, now that the partitions' own power is counted
(``runs/10-top-power.rst``). M6 straps every 2.7 um brought it to 1.39%. The run on
r29 then failed ``electrical:port_buffers`` on ``cfg_in_data[2]`` and
``cfg_in_data[5]``, whose buffers timing-driven placement had taken out, and a
placement hook now puts every input's buffer back.

Sign-off figures
----------------

=============================== ================ ================
figure                          adccal_part      adccal_top
=============================== ================ ================
setup slack, slow               +62.0 ps         +60.8 ps
hold slack, fast                +8.1 ps          +10.8 ps
static IR drop                  0.24% / 0.27%    1.39% / 1.23%
power, workload at TT           6.04 mW          98.12 mW
die                             43.3 x 81.0 um   276.0 x 93.7 um
die area goal                   3,508 of 3,630   25,863 of 26,300
cells after synthesis           11,402           5,576
coverage, lines / branches      100% / 100%      100% / 100%
mutants, all / control          93% / 90%        90% / 85%
DRC, LVS                        clean            clean
=============================== ================ ================

The top's 98.12 mW is 73.96 mW of its own cells and macros and four partitions at
the 6.04 mW of the partition's run.

Project checks
--------------

``make signoff`` then ran the project's checks on the signed-off layouts. The reset
and divider phase runs passed on the RTL (8 runs) and on the signed-off netlists (12
runs), the SLVT share and the scan shift passed, and the floorplan checks gave 60.0%
placed utilization for the partition and 51.8% for the top. The flat timing and
clock skew targets stopped at once because the folder of the merged parasitics did not
exist in a clean build. With that fixed (``5a4deae``) both ran on the same build:

=============================== =========================================
check                           result
=============================== =========================================
reset and divider phase         ``RESET PHASE PASS: 8 runs``, ``12 runs``
SLVT share                      partition 2.8%, top 2.6%
scan shift                      ``SCAN SHIFT PASS``, 36 chains
floorplan, utilization          partition 60.0%, top 51.8% (target 52%)
flat timing, 45 path groups     worst setup +60.8 ps, worst hold +10.5 ps
clock insertion                 426, 424 and 465 ps
skew in a domain, all instances 14.8, 16.1 and 58.7 ps
skew at crossing registers      at most 50.2 ps
forwarded clocks                +6.0 ps and -1.2 ps from the mean
=============================== =========================================

The flat timing and clock reports are ``runs/flat_timing.rst`` and
``runs/clock_skew.rst``.

Two clock reports
-----------------

The flow's clock report of r22 gave 85 ps of skew over all three clocks at the slow
corner, against 47 ps in the flat report of r16. On the release layout the two give:

===================================== ================== ==================
slow corner, ps                       flat report        flow's report
===================================== ================== ==================
partition registers, earliest-latest  411.1-426.0        388.9-412.3
top ck_adc registers                  416.1-425.9        412.3-422.5
top ck_div4 registers                 405.9-464.6        402.1-461.1
skew figure                           58.7 (ck_div4)     72.3 (all clocks)
===================================== ================== ==================

The flat figure is the one held to the limits. The flat report times every register
of every partition from its own netlist with its own extracted parasitics, and gives
the skew in each domain and at crossing registers, as the specification's limit reads.
The flow's report (``flow/adccal_top/clock_arrivals_report.tcl``) runs in the flow's
session, where the partitions are timing views. It takes a partition's registers as
the clock pin's arrival plus the least and the most clock-tree delay of the view, and
the least of those (the delay at zero input slew) lies 22 ps before any register of
the flat report. It then pools all three clocks, so its figure is the latest top
ck_div4 register against that bound. The top's own registers agree within 4 ps
between the two. In r22 the same construction gave 85 ps, and the flat report then
being of r16, the two were of different layouts as well.

Hand-off
--------

``make handoff`` then ran on the same build in 24 minutes and wrote 29 files: GDS,
LEF, netlists, Liberty views at three corners and parasitics at three corners of both
levels, and 12 stand-alone constraint files. Every view read back:

* netlists, LEFs and Liberty views in OpenROAD, each with the netlist's ports (742 for
  the partition, 1,704 for the top)
* the top GDS in KLayout, with its outline equal to the LEF's and the partition cell
  equal to its own LEF
* the Liberty arcs of ten ports a level at each corner against the layout timed as the
  view was written, within 0.44 ps for the partition and 0.87 ps for the top (limit
  3 ps)
* the 12 stand-alone constraint files against the committed constraints on the final
  layouts, every endpoint within 0.002 ps (limit 1 ps)
* the pin table ``doc/top_pins.rst`` against the routed DEF

``make test-handoff`` then failed as expected on all nine bad inputs on the release
build (damaged constraints of both levels, a LEF without a pin, a cut Liberty file, a
LEF outline off its GDS, a Liberty load axis changed and a moved pin in the table).
These hand-off runs used the checkout of ``5a4deae``. The session script was merged
afterwards (``718fd97``), and its constraint writer gave the same file for the
partition's func mode at the slow corner.
