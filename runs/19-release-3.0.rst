Runs r41 to r50: release 3.0, the narrow-slot top in two rows
==============================================================

Release 3.0 places the 2.1 reference netlist (the 2.1 RTL synthesized with the 2.0
top settings, 5,358 cells) in a new top of two rows of tiles over the signed-off 2.0
partition (specification, section Release 3.0). The flow variant is
``flow/adccal_top_narrow``. Every run below used the 2.0 partition of r40 and its
sign-off run, and each layout took about 3 minutes from floorplan to GDS on 4 or 8
threads. Runs r43 to r48 were made in build folders of their own and the best one,
r49, in the work tree.

First layouts
-------------

The floorplan came out as derived: tiles at x 1.296 and 69.12 um, partitions at
x 25.488 and 93.312 um, a core of 138.24 by 182.52 um with the 10 um middle channel,
and 449 and 448 free M7 tracks over the two crossing spans for 384 wires each. The
pin script puts every crossing pin on its own free track, at most 1.9 um from its
partition pin.

The first placement (r41) missed ck_adc at -20.7 ps::

    adc_data[431] (in)                                        334.8
    max_length8894/Y (BUFx2_ASAP7_75t_R)              53.1    387.9
    ... three more max_length buffers ...
    u_part3/adc_data[47] (adccal_part)                        651.2
    slack (VIOLATED)                                          -20.7

Repair had read the 100 um crossing nets at the placement estimate's low-layer RC and
buffered them, and each buffer pulled its wire off the M7 track into a channel, the
first of these into group 1's macro pin channel at x 83.7 um. The crossing nets now get
their port buffer before global placement (a sample's by its pin, a DSP bit's by its
partition pin), and nets and buffers are dont_touch from then on. Placement then met
every clock (ck_adc +46.5 ps) and r42 routed with an overflow of 1 and no violations.
Its sign-off passed 30 checks, the record being missing.

Logic placement
---------------

In r42 placement put the aligner over the west column's crossing span (median x 52.8
um) and the decoder in the middle channel (x 74 to 128 um), where the plan has them
out of the spans and by the configuration pins. The project's clock skew check also
failed there: ck_div4 spread 116.1 ps over the five instances, the aligner's
registers last. Four attempts followed:

====== =============================================== ================ ==============
run    regions                                         global route     detailed route
====== =============================================== ================ ==============
r43    aligner, decoder in the east strip, trim        overflow 23,608  not run
       writer in the south channel
r44    aligner and decoder                             overflow 1,196   not run
r45    aligner, 10 um middle channel                   overflow 345     100 faults
r46    aligner, 12 um middle channel                   overflow 99      0 violations
====== =============================================== ================ ==============

The trim writer's region choked the south channel at x 65 to 69 um, and the decoder's
the 2.7 um east strip. The aligner's region alone overflowed at its west edge, where
its wires to the west column's partitions leave the middle channel. Two more
micrometres of channel routed it, at a die of 26,194 um2 against the goal of 26,300.
The decoder and the trim writer are left to placement (specification, section Release
3.0, Logic placement).

Hold at the configuration inputs
--------------------------------

r46's sign-off failed one item::

    fail hold/shift/FF: -0.001312 ns (at least 0), cfg_in_data[12] to u_decoder.request_data[12]$_DFFE_PP_/D; 2 of 3958 endpoints miss

In shift the configuration inputs count from the mean ck_scan arrival, which came 32
ps before the decoder's registers. The flow times func only, where they count from
the mean ck_div4 arrival, so its hold repair saw 32 ps more margin. The flow now reads
``constraints/adccal_top_narrow.sdc``, which sources the 2.0 file and lowers the
flow's minimum input delay of these ports by 40 ps. Sign-off reads the 2.0 file
unchanged. r47 passed slack (hold +13.2 ps).

Clock branches
--------------

r47's skew check still failed: ck_div4 94.6 ps over all instances and 101.6 ps at a
ck_div2 to ck_div4 crossing, the aligner's registers at up to 512.5 ps against
417.9 to 431.6 ps in the partitions. Keeping the aligner's clock gate in the gate
row (r48) made it worse, 110.3 ps, because the delay buffer after the gate drove the
85 um branch alone::

    clock_gate_root5953/Y (BUFx12f_ASAP7_75t_L)        19.79   3504.72
    clock_delay6013/Y (BUFx2_ASAP7_75t_R)              80.64   3585.36

The balance step sets the branches' delay chains from placement estimates, and
extraction put the aligner's registers about 60 ps later than that. A post-route hook
(``detail_route_clock_branches.tcl``) now extracts the routed top, compares the
aligner's branch with the partitions' registers and takes delay buffers out of its
chain, then routes only the changed nets again. In r49::

    [INFO FLW-0996] u_aligner.u_align_gate.u_icg: 135 registers at 509.5 ps, partitions' registers at 416.9 ps, taking out 2 of 2 delay buffers

and the skew check gives:

======= ======= ======== ====== ======
domain  level   earliest latest spread
======= ======= ======== ====== ======
ck_adc  all     411.7    446.4  34.7
ck_div2 all     410.1    428.7  18.6
ck_div4 top     429.1    453.8  24.7
ck_div4 all     417.9    453.8  35.9
======= ======= ======== ====== ======

The worst register crossing is 42.9 ps (ck_div2 to ck_div4), and the forwarded clocks
stand +6.1 ps (``trim_clk``) and +23.2 ps (``cfg_clk``) from the mean ck_div4 arrival.
The cost is setup into the aligner, whose registers now capture earlier: r49's worst
setup is +36.0 ps, against +79.2 ps in r47.

Sign-off r49
------------

``signoff run signoff/adccal_top_narrow.toml --record`` in the work tree::

    SIGNOFF OPEN adccal_top_narrow (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, faults, record

The gate-level shift run fails from all ones and from seed 2::

    ERROR edge 339: trim_load 0101 in reset, in the ck_div4 cycle from 3 edges after rst_n fell

A probe bound into the ones run printed the reset block's and the divider's registers
at each ck_adc edge of the reset that follows the shift, from the first edge with
``rst_n`` low (``dphase`` is the divider's counter, ``master`` the reset block's)::

    rst_n 0 tm 0 dphase 00 en4 0 master 01 sync 0 lsync 0 divsync 1 lrst 1 rel 0 q 1 trim_load 0101
    rst_n 0 tm 0 dphase 01 en4 0 master 10 sync 1 lsync 0 divsync 0 lrst 1 rel 0 q 1 trim_load 0101
    rst_n 0 tm 0 dphase 10 en4 0 master 11 sync 0 lsync 1 divsync 0 lrst 1 rel 0 q 0 trim_load 0101
    rst_n 0 tm 0 dphase 00 en4 0 master 00 sync 0 lsync 0 divsync 1 lrst 1 rel 0 q 0 trim_load 0101
    rst_n 0 tm 0 dphase 01 en4 0 master 01 sync 0 lsync 0 divsync 0 lrst 1 rel 0 q 0 trim_load 0101
    rst_n 0 tm 0 dphase 10 en4 0 master 10 sync 1 lsync 0 divsync 0 lrst 1 rel 0 q 0 trim_load 0101
    rst_n 0 tm 0 dphase 11 en4 1 master 11 sync 0 lsync 1 divsync 0 lrst 1 rel 0 q 0 trim_load 0101
    rst_n 0 tm 0 dphase 00 en4 0 master 00 sync 0 lsync 0 divsync 1 lrst 1 rel 0 q 0 trim_load 0000

The shift left the master phase counter out of phase with the top divider. Three edges
into the reset the divider takes the master's phase and jumps from 2 to 0, so ck_div4
skips the edge at which trim_load would have cleared, and it clears one ck_div4 cycle
after the bench expects. The state that the shift leaves follows the scan data in those
registers and so the chain order: r42's layout and the 2.x tops pass the same run, and
the RTL and the synthesized netlist have no chains. The RTL and bench are those of 2.1
and stay unchanged, so the item stands in ``signoff/pending``.

The other figures of r49, beside release 2.1 (r38):

=================================== ======================== ========================
figure                              2.1 (r38)                3.0 (r49)
=================================== ======================== ========================
die                                 276.048 by 93.690 um,    140.400 by 186.570 um,
                                    25,863 um2               26,194 um2
top cell area                       1,801.5 um2              1,757.9 um2
insertion ck_adc, ck_div2, ck_div4  469, 468 and 538 ps      446, 429 and 454 ps
skew in a domain, at crossings      90.1 ps, 86.3 ps         35.9 ps, 42.9 ps
setup, slow corner                  +57.9 ps                 +36.0 ps
hold, fast corner                   +13.3 ps                 +4.9 ps
static IR drop VDD, VSS             1.55%, 1.38%             1.91%, 1.98%
power, workload at TT               107.8 mW                 108.6 mW
wire length                         143,735 um               221,361 um
M7 tracks used over each span                                430 and 435 of 449 and
                                                             448 free
=================================== ======================== ========================

The wire grows by the 768 crossing wires of about 95 um each. Global placement moved
110 of the crossing port buffers under the macro columns, and 97 crossing wires run
part of their way on M7 over a macro column rather than on the track that the pin
plan gave them. Fixing the buffers' places through placement, as the clock gates
are, was not tried. The drop peaks in
group 1's macro pin channel by the middle channel (x 79.3 um), 0.09 and 0.02 points
below the limit of 2%.

Release run r50
---------------

Run r50 cloned ``ad90850`` into an empty work tree with an empty build folder and ran
``make signoff`` without flags. The six configurations of releases 1.0 to 2.1 passed::

    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adccal_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL adccal_top_narrow (not signed off): 29 passed; failed: record; open: gatesim; not applicable: antenna, rebuilt, faults

The narrow top failed its record check because ``ad90850`` had no row of it in
``runs/signoff.csv`` yet; r49 wrote that row in the work tree. The failure stopped the
2.0 chain before its project checks, which were then run by hand in the same tree
with the same make targets, in the chain's order. The release 1.0 and 1.1 chain ran
to its end. After the row and the fix of the narrow top's timing views were pulled
into the tree (``1ae1648``, which changes no layout input), ``signoff run
signoff/adccal_top_narrow.toml`` gave::

    SIGNOFF OPEN adccal_top_narrow (not signed off): 30 passed; open: gatesim; not applicable: antenna, rebuilt, faults

with every figure within the record check's bounds of r49's. Every project check
passed on the 1.0, 1.1, 2.0, 2.1 and 3.0 layouts, and every planted fault failed,
among them the nine damaged databases of the narrow floorplan check. The equivalence
checker proved the narrow top's netlist equal to the 2.1 reference. The DEFs of the
1.0, 1.1, 2.0 and 2.1 levels are bit for bit those of r40 (``a01eefc0``,
``0ed8690d``, ``aba1ff30``, ``14a47aea``, ``4a89103e`` and ``7fbeba3b`` by MD5), and
the narrow DEF is that of r49 (``0aa98db3``).

The project checks of the narrow top in r50:

=================================== =====================================================
check                               result
=================================== =====================================================
flat timing, both corners           44 groups, worst setup +36.0 ps, hold +4.9 ps
clock insertion                     ck_adc 447.2 ps, ck_div2 430.7 ps, ck_div4 457.8 ps
clock skew                          at most 36.2 ps in a domain over all five instances,
                                    43.5 ps at crossing registers
forwarded clocks                    ``trim_clk`` +2.8 ps, ``cfg_clk`` +20.6 ps
scan shift                          36 chains, every bit right
reset and divider phase             12 netlist runs pass
SLVT share                          7.0% at the top, 5.9% in the partition
utilization                         50.2% placed, 54.6% routed
floorplan                           pass, 449 and 448 free M7 tracks over the spans
=================================== =====================================================

The clock figures differ from r49's by up to 4.0 ps (ck_div4's latest register). The
top's netlist and DEF are the same in both; r50 timed the 2.0 partition from its own
sign-off run, and r49 from r40's.

In the same tree ``make handoff-views handoff-sdc handoff-check HANDOFF_RELEASES=3.0``
built the 3.0 folder and read it back: the views hold the netlist's 1,704 ports, the
GDS outline equals the LEF's (140.4 by 186.57 um), the six constraint files give
every endpoint's slack within 0.002 ps of the committed constraints, the Liberty arcs
lie within 0.96 ps of the layout's timing, and the pin table equals
``doc/top_pins_3.0.rst``. ``make test-handoff HANDOFF_RELEASES=3.0`` failed on all 7
of its bad inputs. The whole ``make handoff`` was started once in that tree and
stopped: it rewrote the 1.0 partition's views, which are identical in content, and
the newer files made the flow route the 1.0 top again before anything was read. That
route gave the same DEF, and the views of releases 1.0 to 2.1 were not built again in
r50; r40 built and read them back from the same DEFs.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``234f81a`` in 19
minutes, while r50 ran beside it.
