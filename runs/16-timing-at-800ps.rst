The 1.0 partition and the 1.1 top at 800 ps
===========================================

Release 2.0 runs ck_adc at 800 ps, ck_div2 at 1,600 ps and ck_div4 at 3,200 ps, and
keeps every port budget in picoseconds. Before any change we timed the layouts that
2.0 replaces, the routed 1.0 partition and the release 1.1 top, with the 2.0
constraints, to see which paths fail at 800 ps and what each of them needs.
``make timing-800-base`` runs every session below and writes to
``build/checks/timing800``. Times are in ps at the slow corner unless a column says
otherwise.

Inputs
------

Each level was timed alone from its flow folder, as the flow and the views see it,
and both were timed flat with the checks' flat timing set-up (``FLAT_SDC`` and the
1.1 top's settings, as ``ECO_CHECK_SETTINGS`` has them). The 1.1 top has no sign-off
run in this build folder, so the flat view extracts it again from its routed
database. All sessions ran in the func mode with the trees propagated.

===============  ==========================================================  ======================================================  ========================
view             netlist                                                     parasitics                                              constraints
===============  ==========================================================  ======================================================  ========================
partition alone  ``build/adccal_part/final``                                 the flow's SPEF beside it                               ``adccal_part_1250.sdc``
top alone        ``build/eco1/final``, the 1.0 partition's slow view         the ECO stage's SPEF beside it                          ``adccal_top_1250.sdc``
flat             ``build/signoff/adccal_part/layout``, ``build/eco1/final``  partition's sign-off SPEF, top extracted again, merged  ``adccal_top_1250.sdc``
===============  ==========================================================  ======================================================  ========================

Flat timing
-----------

The flat timing ran at both corners with the 2.0 constraints and, on the same
netlists and parasitics, with the 1.0 constraints as the reference
(``build/checks/timing800/flat_timing/flat_timing.rst`` and
``reference/flat_timing/flat_timing.rst``). At both corners every one of the 45 rows
lost exactly as much as its setup relation shrank, and every hold figure is
unchanged. ``scripts/flat_relations.py`` (``make check-flat-relations``) found all nine
pairs of the three functional clocks timed at both corners, each at one period of its
faster clock for setup and at the same edge for hold. Only the two ``corr_data`` and
``buf_data`` rows carry an exception, whose reason the flat report gives.

Only the two ck_adc register rows go negative, as the plan projected. These are the
rows with less than 100 ps left.

=====================  ====================  ========  ======  =====  ============
launch                 capture               888.9 ps  800 ps  plan   800 ps, fast
=====================  ====================  ========  ======  =====  ============
ck_adc partition       ck_adc partition      62.0      -26.9   -26.9  370.9
ck_adc top register    ck_adc top register   63.6      -25.3   -28.1  376.2
ck_div2 top register   ck_adc top register   90.4      1.5     4.2    379.9
ck_adc ref_first port  ck_adc top register   127.7     38.8           198.2
ck_adc scan_in port    ck_div4 partition     133.0     44.1           303.0
ck_div4 top register   ck_adc top register   139.9     51.0           400.1
ck_adc top register    ck_adc partition      147.7     58.8           435.1
ck_div4 partition      ck_adc scan_out port  160.3     71.4           314.7
ck_adc top register    ck_div4 top register  161.7     72.8           404.5
ck_adc ref_data port   ck_adc top register   175.8     86.9           228.7
ck_div4 top register   ck_adc scan_out port  180.1     91.2           335.8
=====================  ====================  ========  ======  =====  ============

The plan's figures came from the 1.1 record, whose top had the sign-off command's
parasitics. With the top extracted again from its database, the top rows start 2.8 ps
higher at 888.9 ps, which is the whole gap between -25.3 and -28.1 ps. The ck_div2 to
ck_adc top row is at +1.5 ps and not +4.2 ps for the same reason, and it ends at the
same register as the failing top row, ``u_aligner.u_capture.word_instant[7]``. So
does the ck_div4 to ck_adc top row at +51.0 ps, from ``u_decoder.ref_latency[0]``.

Failing endpoints
-----------------

Each failing endpoint was put in one class by its names and clocks. A path that
starts or ends at a port is a port path, one between two clock domains a crossing,
and otherwise the endpoint's unit (or else the start's) names the class.

===============  =======  =====  =======  ===============================================================
view             failing  worst  total    by class
===============  =======  =====  =======  ===============================================================
partition alone  38       -31.9  -468.1   lane datapath 38
top alone        2        -25.3  -41.1    capture and aligner 2
flat             106      -26.9  -1070.3  lane datapath 104 (26 in each partition), capture and aligner 2
===============  =======  =====  =======  ===============================================================

The partition alone fails by 5 ps more than in the flat view. The flow's parasitics
give the same lane path 5.0 ps less than the sign-off command's, which the flat view
reads for the partition, and that moves 12 more endpoints below zero.

Worst paths
-----------

The 20 worst setup endpoints of each view, from
``build/checks/timing800/worst_paths/worst_paths.rst``. Depth counts the cells
after the launch register. Main cells are the data path's commonest cells, and Vt
counts its cells as RVT/LVT/SLVT. Wire is the share of the data path's delay in
interconnect and repeaters the share in buffers. Clock is the capture clock's early
arrival less the launch clock's late arrival plus the reconvergence credit, so a
negative figure takes from the slack. It is left out where a partition's timing view
launches or captures. The paths behind the first row of each class are in
``runs/paths_800ps_part.txt``, ``runs/paths_800ps_top.txt`` and
``runs/paths_800ps_flat.txt``, with the clock trees cut short.

The partition alone:

==  =====  =====================================  ======================================  ===============  =====  ===========================  ======  ====  =========  =====  =============
#   slack  start                                  end                                     clocks           depth  main cells                   Vt      wire  repeaters  clock  class
==  =====  =====================================  ======================================  ===============  =====  ===========================  ======  ====  =========  =====  =============
1   -31.9  lane_gen[2].u_lane.diff_q[0]           lane_gen[2].u_lane.high_product_q[11]   ck_adc > ck_adc  14     FAx1 7, INVx1 2, NOR2xp67    10/3/2  0%    0%         -9.2   lane datapath
2   -31.1  lane_gen[8].u_lane.diff_q[4]           lane_gen[8].u_lane.high_product_q[11]   ck_adc > ck_adc  13     FAx1 6, NOR2xp67, AND2x2     7/5/2   1%    0%         -11.0  lane datapath
3   -28.7  lane_gen[4].u_lane.low_product_q[4]    lane_gen[4].u_lane.scaled_q[8]          ck_adc > ck_adc  14     FAx1 8, AO221x1, AO332x1     13/2/0  0%    0%         -8.8   lane datapath
4   -25.0  lane_gen[1].u_lane.gain_q[2]           lane_gen[1].u_lane.low_product_q[11]    ck_adc > ck_adc  16     FAx1 5, INVxp67 3, AO32x1 2  12/4/1  0%    0%         -9.1   lane datapath
5   -23.3  lane_gen[2].u_lane.diff_q[0]           lane_gen[2].u_lane.high_product_q[12]   ck_adc > ck_adc  14     FAx1 7, INVx1 2, MAJx2 2     9/4/2   0%    0%         -9.0   lane datapath
6   -21.7  lane_gen[7].u_lane.diff_q[2]           lane_gen[7].u_lane.low_product_q[12]    ck_adc > ck_adc  14     FAx1 6, INVx1 3, INVxp67     6/4/5   1%    0%         -15.3  lane datapath
7   -21.5  lane_gen[2].u_lane.high_product_q[1]   lane_gen[2].u_lane.scaled_q[8]          ck_adc > ck_adc  16     FAx1 8, INVx1 3, AO221x1     12/4/1  0%    0%         -7.8   lane datapath
8   -20.6  lane_gen[4].u_lane.low_product_q[4]    lane_gen[4].u_lane.scaled_q[7]          ck_adc > ck_adc  14     FAx1 9, AO221x1, AO332x1     14/1/0  0%    0%         -9.0   lane datapath
9   -20.0  lane_gen[5].u_lane.diff_q[0]           lane_gen[5].u_lane.low_product_q[12]    ck_adc > ck_adc  16     FAx1 6, INVxp67 2, AO21x1    8/8/1   1%    0%         -13.1  lane datapath
10  -19.4  lane_gen[13].u_lane.high_product_q[0]  lane_gen[13].u_lane.scaled_q[8]         ck_adc > ck_adc  15     FAx1 7, INVx1 2, AO221x1     12/4/0  0%    0%         -10.8  lane datapath
11  -17.3  lane_gen[14].u_lane.diff_q[4]          lane_gen[14].u_lane.high_product_q[11]  ck_adc > ck_adc  11     FAx1 6, NOR2xp67, OR2x2      9/3/0   1%    0%         -10.1  lane datapath
12  -16.1  lane_gen[0].u_lane.gain_q[2]           lane_gen[0].u_lane.low_product_q[12]    ck_adc > ck_adc  16     FAx1 6, INVx1 4, AND2x2      8/7/2   0%    0%         -9.4   lane datapath
13  -15.8  lane_gen[0].u_lane.gain_q[2]           lane_gen[0].u_lane.low_product_q[10]    ck_adc > ck_adc  16     FAx1 7, INVx1 4, AND2x2      9/7/1   0%    0%         -9.3   lane datapath
14  -15.2  lane_gen[9].u_lane.gain_q[7]           lane_gen[9].u_lane.high_product_q[11]   ck_adc > ck_adc  12     FAx1 7, NOR2xp67, AND2x2     5/6/2   0%    0%         -9.8   lane datapath
15  -15.1  lane_gen[7].u_lane.diff_q[2]           lane_gen[7].u_lane.low_product_q[10]    ck_adc > ck_adc  14     FAx1 7, INVx1 2, INVxp67     6/5/4   1%    0%         -16.1  lane datapath
16  -13.7  lane_gen[14].u_lane.diff_q[1]          lane_gen[14].u_lane.high_product_q[10]  ck_adc > ck_adc  13     FAx1 7, AO21x1 2, OR4x1      9/5/0   1%    0%         -10.8  lane datapath
17  -13.4  lane_gen[14].u_lane.diff_q[1]          lane_gen[14].u_lane.high_product_q[12]  ck_adc > ck_adc  13     FAx1 7, AO21x1 2, OR4x1      8/6/0   1%    0%         -11.0  lane datapath
18  -12.2  lane_gen[7].u_lane.diff_q[2]           lane_gen[7].u_lane.low_product_q[11]    ck_adc > ck_adc  14     FAx1 6, INVx1 3, AO32x1 2    6/4/5   1%    0%         -16.0  lane datapath
19  -11.9  lane_gen[9].u_lane.gain_q[2]           lane_gen[9].u_lane.low_product_q[12]    ck_adc > ck_adc  18     FAx1 6, INVx1 4, MAJx2 2     7/6/6   0%    0%         -11.1  lane datapath
20  -10.8  lane_gen[1].u_lane.gain_q[2]           lane_gen[1].u_lane.low_product_q[12]    ck_adc > ck_adc  16     FAx1 5, INVxp67 3, NOR2x1    11/5/1  0%    0%         -8.9   lane datapath
==  =====  =====================================  ======================================  ===============  =====  ===========================  ======  ====  =========  =====  =============

The top alone:

==  =====  ========================  ===================================  ================  =====  =========================  ========  ====  =========  =====  ===================
#   slack  start                     end                                  clocks            depth  main cells                 Vt        wire  repeaters  clock  class
==  =====  ========================  ===================================  ================  =====  =========================  ========  ====  =========  =====  ===================
1   -25.3  u_divider.phase[0]        u_aligner.u_capture.word_instant[7]  ck_adc > ck_adc   16     FAx1 6, BUFx2 4, AO32x1 2  10/7/0    1%    24%        -43.4  capture and aligner
2   -15.8  u_divider.phase[0]        u_aligner.u_capture.word_instant[6]  ck_adc > ck_adc   16     FAx1 6, BUFx2 5, AO32x1 2  10/7/0    1%    30%        -43.5  capture and aligner
3   5.4    u_decoder.reg_wdata[4]    u_part0                              ck_div4 > ck_adc  11     BUFx2 10, INVx1            4/7/1     3%    73%        -      crossings
4   5.8    u_decoder.reg_wdata[1]    u_part0                              ck_div4 > ck_adc  11     BUFx2 10, INVx1            8/3/1     2%    75%        -      crossings
5   7.9    u_buffer.write_row[0]     u_aligner.u_capture.request_pending  ck_div2 > ck_adc  19     BUFx2 4, FAx1 4, INVx1 3   9/9/2     1%    27%        -27.9  crossings
6   22.2   u_decoder.reg_addr[2]     u_part0                              ck_div4 > ck_adc  11     BUFx2 9, INVx1, BUFx3      5/7/0     3%    74%        -      crossings
7   22.9   u_part0                   u_decoder.cfg_out_data[2]            ck_adc > ck_div4  11     BUFx2 6, BUFx3, AO332x1    6/5/0 +1  2%    38%        -      crossings
8   26.1   ref_first                 u_aligner.u_capture.first_in         ck_adc > ck_adc   6      BUFx2 4, BUFx3             3/2/1     7%    93%        -60.1  ports
9   29.1   u_decoder.reg_wdata[0]    u_part0                              ck_div4 > ck_adc  11     BUFx2 10, INVx1            6/6/0     2%    74%        -      crossings
10  29.1   u_part0                   u_decoder.cfg_out_data[6]            ck_adc > ck_div4  12     BUFx2 8, AO332x1, AO221x1  5/5/2 +1  2%    42%        -      crossings
11  29.5   u_divider.phase[0]        u_aligner.u_capture.word_instant[5]  ck_adc > ck_adc   15     FAx1 6, BUFx2 4, AO32x1 2  9/7/0     1%    26%        -43.5  capture and aligner
12  30.8   u_decoder.reg_addr[3]     u_part0                              ck_div4 > ck_adc  11     BUFx2 8, BUFx3 2, INVx2    6/6/0     4%    72%        -      crossings
13  32.2   u_part0                   u_decoder.cfg_out_data[10]           ck_adc > ck_div4  12     BUFx2 9, AO221x1, AO33x2   4/7/1 +1  2%    45%        -      crossings
14  33.2   scan_in[18]               u_part2                              ck_adc > ck_adc   8      BUFx2 7                    5/1/2     6%    94%        -      ports
15  33.6   u_decoder.reg_addr[5]     u_part0                              ck_div4 > ck_adc  10     BUFx2 7, BUFx3 2, INVx1    5/5/1     4%    73%        -      crossings
16  35.7   u_part0                   u_decoder.cfg_out_data[9]            ck_adc > ck_div4  12     BUFx2 7, BUFx3, AO32x1     3/5/4 +1  2%    37%        -      crossings
17  35.8   u_aligner.upd_valid[0]    u_part0                              ck_div4 > ck_adc  9      BUFx2 8, INVx1             7/3/0     3%    74%        -      crossings
18  39.0   u_aligner.upd_slope_zero  u_part0                              ck_div4 > ck_adc  10     BUFx2 8, INVx2, BUFx3      7/3/1     3%    71%        -      crossings
19  39.1   u_aligner.upd_lane[1]     u_part0                              ck_div4 > ck_adc  9      BUFx2 7, INVx1, BUFx3      7/3/0     3%    75%        -      crossings
20  39.5   u_part0                   u_decoder.cfg_out_data[12]           ck_adc > ck_div4  12     BUFx2 8, AO32x1, AO221x1   4/6/2 +1  3%    41%        -      crossings
==  =====  ========================  ===================================  ================  =====  =========================  ========  ====  =========  =====  ===================

Flat. The four partitions differ by at most 0.1 ps, so the 20 endpoints are five
lane paths, each in up to four instances, and the top's capture path:

==  =====  ===========================================  =============================================  ===============  =====  ===========================  ======  ====  =========  =====  ===================
#   slack  start                                        end                                            clocks           depth  main cells                   Vt      wire  repeaters  clock  class
==  =====  ===========================================  =============================================  ===============  =====  ===========================  ======  ====  =========  =====  ===================
1   -26.9  u_part0/lane_gen[2].u_lane.diff_q[0]         u_part0/lane_gen[2].u_lane.high_product_q[11]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, NOR2xp67    10/3/2  0%    0%         -9.2   lane datapath
2   -26.9  u_part1/lane_gen[2].u_lane.diff_q[0]         u_part1/lane_gen[2].u_lane.high_product_q[11]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, NOR2xp67    10/3/2  0%    0%         -9.2   lane datapath
3   -26.9  u_part2/lane_gen[2].u_lane.diff_q[0]         u_part2/lane_gen[2].u_lane.high_product_q[11]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, NOR2xp67    10/3/2  0%    0%         -9.2   lane datapath
4   -26.9  u_part3/lane_gen[2].u_lane.diff_q[0]         u_part3/lane_gen[2].u_lane.high_product_q[11]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, NOR2xp67    10/3/2  0%    0%         -9.2   lane datapath
5   -25.3  u_divider.phase[0]                           u_aligner.u_capture.word_instant[7]            ck_adc > ck_adc  16     FAx1 6, BUFx2 4, AO32x1 2    10/7/0  1%    24%        -43.4  capture and aligner
6   -23.9  u_part0/lane_gen[4].u_lane.low_product_q[4]  u_part0/lane_gen[4].u_lane.scaled_q[8]         ck_adc > ck_adc  14     FAx1 8, AO221x1, AO332x1     13/2/0  0%    0%         -8.9   lane datapath
7   -23.9  u_part2/lane_gen[4].u_lane.low_product_q[4]  u_part2/lane_gen[4].u_lane.scaled_q[8]         ck_adc > ck_adc  14     FAx1 8, AO221x1, AO332x1     13/2/0  0%    0%         -8.9   lane datapath
8   -23.9  u_part1/lane_gen[4].u_lane.low_product_q[4]  u_part1/lane_gen[4].u_lane.scaled_q[8]         ck_adc > ck_adc  14     FAx1 8, AO221x1, AO332x1     13/2/0  0%    0%         -8.8   lane datapath
9   -23.9  u_part3/lane_gen[4].u_lane.low_product_q[4]  u_part3/lane_gen[4].u_lane.scaled_q[8]         ck_adc > ck_adc  14     FAx1 8, AO221x1, AO332x1     13/2/0  0%    0%         -8.9   lane datapath
10  -21.2  u_part1/lane_gen[8].u_lane.diff_q[4]         u_part1/lane_gen[8].u_lane.high_product_q[11]  ck_adc > ck_adc  13     FAx1 6, NOR2xp67, AND2x2     7/5/2   1%    0%         -11.4  lane datapath
11  -21.2  u_part0/lane_gen[8].u_lane.diff_q[4]         u_part0/lane_gen[8].u_lane.high_product_q[11]  ck_adc > ck_adc  13     FAx1 6, NOR2xp67, AND2x2     7/5/2   1%    0%         -11.4  lane datapath
12  -21.2  u_part2/lane_gen[8].u_lane.diff_q[4]         u_part2/lane_gen[8].u_lane.high_product_q[11]  ck_adc > ck_adc  13     FAx1 6, NOR2xp67, AND2x2     7/5/2   1%    0%         -11.3  lane datapath
13  -21.2  u_part3/lane_gen[8].u_lane.diff_q[4]         u_part3/lane_gen[8].u_lane.high_product_q[11]  ck_adc > ck_adc  13     FAx1 6, NOR2xp67, AND2x2     7/5/2   1%    0%         -11.3  lane datapath
14  -18.4  u_part0/lane_gen[2].u_lane.diff_q[0]         u_part0/lane_gen[2].u_lane.high_product_q[12]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, MAJx2 2     9/4/2   0%    0%         -9.0   lane datapath
15  -18.4  u_part1/lane_gen[2].u_lane.diff_q[0]         u_part1/lane_gen[2].u_lane.high_product_q[12]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, MAJx2 2     9/4/2   0%    0%         -9.0   lane datapath
16  -18.4  u_part2/lane_gen[2].u_lane.diff_q[0]         u_part2/lane_gen[2].u_lane.high_product_q[12]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, MAJx2 2     9/4/2   0%    0%         -9.0   lane datapath
17  -18.4  u_part3/lane_gen[2].u_lane.diff_q[0]         u_part3/lane_gen[2].u_lane.high_product_q[12]  ck_adc > ck_adc  14     FAx1 7, INVx1 2, MAJx2 2     9/4/2   0%    0%         -9.0   lane datapath
18  -18.3  u_part2/lane_gen[1].u_lane.gain_q[2]         u_part2/lane_gen[1].u_lane.low_product_q[11]   ck_adc > ck_adc  16     FAx1 5, INVxp67 3, AO32x1 2  12/4/1  0%    0%         -8.8   lane datapath
19  -18.3  u_part3/lane_gen[1].u_lane.gain_q[2]         u_part3/lane_gen[1].u_lane.low_product_q[11]   ck_adc > ck_adc  16     FAx1 5, INVxp67 3, AO32x1 2  12/4/1  0%    0%         -8.7   lane datapath
20  -18.3  u_part0/lane_gen[1].u_lane.gain_q[2]         u_part0/lane_gen[1].u_lane.low_product_q[11]   ck_adc > ck_adc  16     FAx1 5, INVxp67 3, AO32x1 2  12/4/1  0%    0%         -8.7   lane datapath
==  =====  ===========================================  =============================================  ===============  =====  ===========================  ======  ====  =========  =====  ===================

Causes and fixes
----------------

Lane datapath. Every failing partition endpoint is a lane register, from ``diff_q``,
``gain_q`` or a product register through the carry-save adder of the multiplier to
``low_product_q``, ``high_product_q`` or ``scaled_q``. The paths are 11 to 18 cells
deep, mostly FAx1, with at most 1% of their delay in wire and no repeaters, and 181
of the 309 cells on the 20 worst paths are RVT. The clock costs them 8 to 16 ps. On
the worst path the late arrivals of the two registers differ by 1.5 ps, and its 9.2 ps
is the derate on the tree below their last shared buffer. Wire has nothing to give
and the tree little, while the cells can give it all. The fix is the threshold, with
the RVT cells of the lane cones swapped for LVT, which keeps their footprint, and
SLVT only where LVT does not reach.

Capture and aligner. The two failing top endpoints are bits 7 and 6 of
``u_aligner.u_capture.word_instant``, the arrival cycle less ``REF_LATENCY``, launched
from the top's phase counter ``u_divider.phase[0]``. The path crosses from the clock
corner to the aligner between partitions 1 and 2 through four or five repeaters (24%
to 30% of its delay) and then a six-stage adder chain. Its clock costs 43.4 ps. The
late arrivals of the two registers differ by only 5 ps (421.9 against 416.9 ps), but
they share about 200 ps of tree, and the 5% derate on the rest takes 38 ps. The tree is the
first fix, with a branch point nearer both registers or a later capture leaf, and
the same endpoint's ck_div2 and ck_div4 rows gain with it. LVT on the adder chain
closes it alone as well (see the trial below).

Crossings and ports. No crossing or port path fails. The top timed alone shows the
register bus into partition 0 (``reg_wdata``, ``reg_addr``) at +5.4 ps, because the
1.0 partition's view folds its ck_div4 capture onto the ``ck_adc`` pin. The flat
view gives the same paths their ck_div4 period and +2,405 ps, and those paths spend
71% to 75% of their delay in repeaters along the north channel. They need no fix for
timing, but the 2.0 top is signed off with views, so the 2.0 partition's view will
show them again. ``ref_first`` (+38.8 ps flat) is 93% repeaters from its west pin and
would take placement of its capture register before any sizing.

Phase and reset. No path of this class fails. ``sync_rst_n`` and ``sync_phase``
into the partitions keep 58.8 ps.

No path needs an RTL change.

Threshold trial
---------------

To size the threshold fix, each level was timed again with the RVT cells on every
path below +20 ps swapped for their LVT twins, in rounds, in the timer only
(``WORST_TRIAL=L``, margin 20 ps). No cell was moved, and no SLVT cell was added. A
second run of the partition with a margin of 0 ps (``WORST_MARGIN=0``) needed 210
cells in two rounds and left +0.1 ps.

=========  ======  =============  ===========  ==========================
level      rounds  cells swapped  worst after  share of the level's cells
=========  ======  =============  ===========  ==========================
partition  4       349            +22.8        2.7%
top        1       37             +22.1        0.2%
=========  ======  =============  ===========  ==========================

The first 2.0 layouts
---------------------

The same sessions ran on the first 2.0 layouts, each level from its sign-off run
(``build/signoff/adccal_part_1250`` and ``adccal_top_1250``) in the flat view and
from its flow folder alone, with ``make rel20-check-flat-timing``,
``rel20-check-clock-skew`` and ``rel20-worst-paths``. Synthesis at 800 ps with every
threshold offered took the lane cones to LVT, as the trial did, and no path fails.

==============================================  =========================  =============
figure                                          1.0 partition, 1.1 top     2.0 layouts
==============================================  =========================  =============
flat, worst setup, slow                         -26.9 (lane)               +37.1 (lane)
flat, ck_adc top register to top register       -25.3                      +62.3
flat, ck_div2 top register to ck_adc register   +1.5                       +82.3
flat, failing endpoints                         106                        0
partition alone, worst setup                    -31.9                      +30.7
top alone, worst setup                          -25.3                      +51.3
worst lane path, cells R/L/SL                   10/3/2                     1/16/3
flat, worst hold, fast                          +10.5                      +7.2
SLVT share, partition and top                   2.8% and 2.6%              5.9% and 3.5%
ck_div4 latest arrival and skew, all instances  464.6 and 58.5 (1.1 run)   538.1 and 90.1
==============================================  =========================  =============

The ck_div4 skew of the 2.0 top is 9.9 ps inside its limit of 100 ps, where 1.1 had
41.5 ps to spare.

What was not run or not checked
-------------------------------

* The trial swapped cells in the timer only. Hold at the fast corner after the swaps,
  leakage and the flow's own repair were not checked.
* Each level alone was timed at the slow corner only. The flat view ran at both.
* The 1.1 top has no sign-off extraction here, so the flat top rows differ from the
  1.1 record by 2.8 ps, as above.
* The top alone reads the 1.0 partition's view, which is pessimistic for every
  ck_div4 path into the partition. The flat view is the reference for those paths.
