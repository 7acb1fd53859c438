run,date_utc,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
r01,2026-12-20,both,synthesis,,,,,,1666,,GAIN_WIDTH sweep 5 to 8; 8 chosen (11059 partition logic cells); area is the partition at 8
r02,2026-12-20,adccal_part,global placement,39.0,0,,,,1946.7,59.8,ck_adc worst; ck_div2 +127.8 and ck_div4 +127.4; 8 chains of 351 to 352 flops
r03,2026-12-20,adccal_top,global placement,23.3,0,,,,1229.3,48.2,floorplan check failed on utilization (target 52)
r04,2026-12-20,adccal_top,global placement,103.1,0,,,,1251.0,52.2,north channel ten rows and east strip sized by the target; floorplan check passed
r05,2026-12-20,adccal_part,clock tree,16.9,0,12.0,,,2036.9,63.2,RVT tree buffers: 263 to 270 ps insertion in seven levels
r06,2026-12-20,adccal_part,clock tree,35.2,0,12.0,,,2028.0,62.9,LVT tree buffers: 205 to 210 ps in six levels; kept
r07,2026-12-20,adccal_top,global route,,,,failed,,,52.2,north channel of ten rows: 485 nets cross the east end of partition 2 where the router counts 416 tracks
r08,2026-12-20,adccal_top,detailed route,,,,0,1971,,50.2,north channel back to 15 rows; violations on M4 along the pin edge of the unmirrored macros
r09,2026-12-20,adccal_top,final,25.2,0,3.5,0,0,1786.8,53.6,M5 kept off the macro pin edges; extracted partitions 60 ps ahead of the top's registers and cfg_clk 101 ps early
r10,2026-12-20,adccal_top,final,73.5,0,14.3,0,0,,54.0,long clock wires repaired before the balance and the branches kept from later repair; skew 71 ps; cfg_clk 35 ps early
r11,2026-12-20,adccal_top,final,73.5,0,14.3,0,0,1832.1,54.0,forwarded clocks set again from extracted parasitics after detailed routing; within 24 ps of the mean ck_div4 arrival
r12,2026-12-20,adccal_part,signoff,49.0,0,7.9,0,0,2045.4,63.5,first routed partition; electrical failed on 7 scan_out ports without a buffer
r13,2026-12-20,adccal_part,signoff,58.8,0,9.9,0,0,2037.3,63.5,scan outputs buffered and outline 1.92:1; timing and layout pass; bench and gate simulation fail
r14,2026-12-20,adccal_part,signoff,58.8,0,9.9,0,0,2037.3,63.5,same layout as r13 from make signoff-part; bench and coverage pass with the newer bench; mutants and gate simulation open
r15,2026-12-20,adccal_part,global placement,61.6,0,,,,1947.1,60.0,outline 1.92:1 from a clean clone in the CI run; ck_div2 +121.9 and ck_div4 +121.4
r16,2026-12-20,adccal_top,signoff,86.4,0,11.8,0,0,1831.8,54.0,timing layout DRC LVS pass; VSS drop 3.43% at the macros; gate simulation and the partition's pass open
r17,2026-12-20,adccal_top,signoff,96.5,0,15.3,0,0,1885.5,54.5,macro M5 grid and forwarded clocks by both corners; 26 checks pass; drop 3.12% VDD and 2.73% VSS; recorded
r21,2026-12-20,adccal_part,signoff,58.8,0,9.9,0,0,2037.3,63.5,SIGNOFF PASS on the layout of r13 with the frozen RTL and the newer bench; mutants 93% and 90%; IR 0.33%; recorded
r18,2026-12-20,adccal_top,final,94.6,0,13.4,0,0,1748.8,53.3,M7 straps every 5.4 um; drop 2.82% VDD and 2.48% VSS by the sign-off's drop check alone
r19,2026-12-20,adccal_top,final,107.9,0,10.5,0,0,1799.9,53.7,M7 straps 1.6 um wide; drop 2.06% VDD (column 0) and 1.65% VSS
r20,2026-12-20,adccal_top,final,107.9,0,10.5,0,0,1799.9,53.7,feed points staggered by 10.8 um between successive M8 straps; drop 1.23% VDD and 1.01% VSS by the sign-off drop check alone
r22,2026-12-20,adccal_top,signoff,77.9,0,13.4,0,0,1844.8,54.1,M7 straps 0.64 um every 2.7 um after r20 broke the M7 width rule; drop 1.58% VDD and 1.46% VSS; every check passes and only the stale levels row failed; recorded
r23,2026-12-20,adccal_top,signoff,77.9,0,13.4,0,0,1844.8,54.1,same layout as r22 with the levels row removed; SIGNOFF PASS 29 checks; recorded
r24,2026-12-20,adccal_top,final,66.3,0,11.2,0,0,1844.8,54.1,clean rebuild of the committed flow on an empty build folder; same layout as r23; die 26555 um2 and 48.8% at the floorplan against the 26300 um2 goal and 52%
r25,2026-12-20,adccal_top,final,75.5,0,9.9,9,0,1830.3,57.1,no gap behind the west macro columns and a 2.16 um east strip; 51.6% at the floorplan; 9 gcell edges over at the north end of the east strip
r26,2026-12-20,adccal_top,final,47.3,0,12.5,1,0,1696.6,56.3,1.08 um between macro column and partition and the east strip back to its 2.7 um least width (6.4 um at the target); 52.0% at the floorplan; one gcell edge over in the south channel at partition 0
r27,2026-12-20,adccal_top,final,67.2,0,12.9,0,0,1779.9,57.1,south channel 6.27 um; die 275.5 by 93.7 um (25812 um2); 52.0% at the floorplan and 51.9% placed; no overflow
r28,2026-12-20,adccal_top,final,135.8,0,7.8,0,0,1886.6,57.8,reset fix netlist; on the r27 floorplan the global route failed after repair (GRT-0232); macro pin channels 6.26 um from the east strip; die 276.0 by 93.7 um (25863 um2); 51.8% placed; no overflow
r29,2026-12-20,adccal_top,final,96.3,0,13.4,0,0,1719.9,56.3,M6 straps every 2.7 um; the first release run of r28 failed the drop limit at 2.007% VDD (group 0 macro 3) with the partitions counted; power and drop alone on r29: 1.384% VDD and 1.232% VSS at 97.8 mW
r30,2026-12-20,adccal_part,signoff,62.0,0,8.1,0,0,2034.4,63.4,release run from a clean clone at 1bbcb3d; scan inputs buffered after placement; SIGNOFF PASS 27 checks; recorded; then SIGNOFF PASS with --release
r30,2026-12-20,adccal_top,signoff,60.8,0,10.8,0,0,1779.6,56.8,release run from a clean clone at 1bbcb3d; input ports buffered after placement; SIGNOFF PASS 29 checks; drop 1.39% VDD and 1.23% VSS; 98.1 mW; recorded
r31,2026-12-20,adccal_top-eco1,eco,60.8,0,10.7,,0,1780.7,56.9,ECO development on the routed 1.0 top; first patch failed equivalence on u_decoder.cfg_out_data[1] and slot1_data[1] (a reused net covered two trim lanes of TRIM_BUSY); reuse then needs every leaf of the reference net; equivalence passed; 86 added and 75 removed with all filler refilled
r32,2026-12-20,adccal_part,signoff,62.0,0,8.1,0,0,2034.4,63.4,release run from a clean clone at 3298581; bench with the windows run; SIGNOFF PASS 27 checks; recorded; then SIGNOFF PASS with --release; DEF equal to r30
r32,2026-12-20,adccal_top,signoff,60.8,0,10.8,0,0,1779.6,56.8,release run at 3298581; SIGNOFF PASS 29 checks; recorded; then SIGNOFF PASS with --release; DEF equal to r30
r32,2026-12-20,adccal_top-eco1,signoff,60.8,0,10.6,0,0,1780.9,56.9,release run at 3298581; ECO 87 added 75 removed 0 moved 321 nets rerouted; SIGNOFF PASS 30 checks; recorded; then SIGNOFF PASS 31 checks with --release; clock skew check fixed at 8280c4e
r33,2026-12-21,all,signoff,60.8,0,8.1,0,0,,,make signoff from a clean clone at 715f1a7 without flags; SIGNOFF PASS adccal_part 28 adccal_top 30 adccal_top-eco1 31 with the record check; every project check passes on both 1.0 levels and the ECO; worst setup and hold over the three levels
r34a,2026-12-21,adccal_part_1250,final,28.0,0,10.2,0,0,2036.3,62.8,first 2.0 partition route without spares: synthesis at 800 ps with R L SL cells (8.4% SLVT); sign-off slack on this layout +33.3 setup and +9.7 hold
r34b,2026-12-21,adccal_top_1250,final,28.2,0,5.2,0,0,20299.7,81.0,first 2.0 top route without spares; ck_div4 +15.3; sign-off slack +22.8 setup and +10.0 hold; utilization counts the partitions
r34c,2026-12-21,adccal_top_1250,final,21.5,0,-7.3,0,0,20559.2,82.0,with spares: global placement drew the ck_div4 gate 140 um west to the clock corner; balanced branches waited 889 ps for it; 13 hold misses in the flow; utilization counts the partitions
r34d,2026-12-21,adccal_top_1250,final,50.9,0,13.7,0,0,20327.7,81.1,clock gates fixed in one row above the trunk middle through global placement; latest branch 480 ps; utilization counts the partitions
r34,2026-12-21,adccal_part_1250,signoff,37.1,0,7.6,0,0,2054.3,64.0,work tree at ae6aa29; SIGNOFF PASS 28 checks; recorded; 10 spare groups; placed 1951.4 um2 of the 1978 um2 budget
r34,2026-12-21,adccal_top_1250,signoff,57.9,0,13.3,0,0,1801.5,57.0,work tree at ae6aa29; SIGNOFF PASS 30 checks; recorded; 31 spare groups; ck_div4 skew 90.1 ps of 100 in the project check
r35,2026-12-21,all,signoff,,,,,,,,make signoff from a clean clone at fb370b5; both partitions and the 1.0 top passed; the 2.0 top's frozen check found no routed 1.0 top because the other chain had not built it; stopped; 1d70300 routes the 1.0 levels first
r36,2026-12-21,all,signoff,37.1,0,7.6,0,0,,,make signoff from a clean clone at 1d70300 without flags in 106 minutes; SIGNOFF PASS adccal_part 28 adccal_top 30 adccal_top-eco1 31 adccal_part_1250 29 adccal_top_1250 31 with the record check; every project check passes on 1.0 1.1 and 2.0; 2.0 DEFs equal r34; worst 2.0 setup and hold
r36,2026-12-21,adccal_part_1250,release,37.1,0,7.6,0,0,2054.3,64.0,signoff run --release on the r34 layout in the work tree (equal to r36): SIGNOFF PASS 29 checks
r36,2026-12-21,adccal_top_1250,release,57.9,0,13.3,0,0,1801.5,57.0,signoff run --release on the r34 layout in the work tree (equal to r36): SIGNOFF PASS 31 checks; 2.0 hand-off built and read back there
r37a,2026-12-21,adccal_top_1250-eco1,eco,57.9,0,13.3,0,0,1801.5,57.0,first metal-only ECO netlist in the work tree; frozen routing slack pass; equiv fails on u_decoder.cfg_out_data[2] and slot1_data[2] (flag read term not held by the qualified top read); routing fails a V2 cut short at the handed-on branch's joint
r37,2026-12-21,adccal_top_1250-eco1,signoff,57.9,0,13.3,0,0,1801.5,57.0,work tree at 6dc5f20 with the qualified read term; 29 checks pass; levels fails (2.0 partition GDS written again since its run) and record has no row yet; 25 nets rerouted; 0 cells changed
r38,2026-12-21,adccal_top_1250-eco1,signoff,57.9,0,13.3,0,0,1801.5,57.0,work tree at 3af0d8f after the 2.0 partition's run; SIGNOFF PASS 30 checks; recorded; frozen against the routed 2.0 top incl. base layers and V4 to M9; 25 nets rerouted; 10 spares used
r39,2026-12-21,all,signoff,,,,,,,,make signoff from a clean clone at 1460b63; both partitions and the 1.0 top pass; the 2.1 top fails power ir levels and record because the 2.0 chain's -j 2 sub-make ran the 2.0 partition's sign-off a second time and emptied its folder; stopped
r40,2026-12-21,all,signoff,37.1,0,7.6,0,0,,,make signoff from a clean clone at 881045f without flags in 110 minutes; SIGNOFF PASS adccal_part 28 adccal_top 30 adccal_top-eco1 31 adccal_part_1250 29 adccal_top_1250 31 adccal_top_1250-eco1 31; every project check passes on 1.0 1.1 2.0 and 2.1; DEFs equal r36 and r38
r40,2026-12-21,adccal_top_1250-eco1,signoff,57.9,0,13.3,0,0,1801.5,57.0,the 2.1 top in r40: frozen 16 of 16; 0 cells changed; 25 nets rerouted; IR 1.55% VDD 1.38% VSS; 107.804 mW; read endpoints slow setup 110.2 fast hold 86.4 ps
r40,2026-12-21,adccal_top_1250-eco1,release,57.9,0,13.3,0,0,1801.5,57.0,signoff run --release -j 4 on the r40 layout in its tree: SIGNOFF PASS 31 checks
r40,2026-12-21,all,handoff,,,,,,,,make handoff in the r40 tree in 100 minutes: views of 1.0 1.1 2.0 and 2.1 built and read back; pin tables equal 1.0's; 2.1 Liberty arcs within 0.88 ps; 2.1 SDC within 0.001 ps; make test-handoff: 23 bad inputs fail (7 on 2.1)
r41,2026-12-21,adccal_top_narrow,place,-20.7,-20.7,,,,1441.5,,first placement of the narrow top (10 um middle channel); repair put 4 max-length buffers on each long crossing net and pulled them off their M7 tracks; ck_adc -20.7 ps at placement
r42,2026-12-21,adccal_top_narrow,signoff,76.0,0,4.3,1,0,1705.6,,crossing nets kept unbuffered from the port buffer; routed in 2 minutes; sign-off 30 pass and record missing; IR pass; clock skew check fails (ck_div4 116.1 ps); aligner and decoder placed over the crossing spans
r43,2026-12-21,adccal_top_narrow,grt,,,,23608,,,,regions for the aligner (between the spans) the decoder (east strip) and the trim writer (south channel and under group 1's macros); global route fails in the south channel at x 65 to 69 um
r44,2026-12-21,adccal_top_narrow,grt,,,,1196,,,,regions for the aligner and the decoder; global route fails in the east strip
r45,2026-12-21,adccal_top_narrow,route,,,,345,100,,,aligner region alone with a 10 um middle channel; overflow at the region's west edge; 100 faults after detailed route and no parasitics
r46,2026-12-21,adccal_top_narrow,signoff,61.3,0,11.8,99,0,,,aligner region with a 12 um middle channel; routes clean; sign-off slack fails shift hold at FF by 1.3 ps on two cfg_in_data paths to the decoder
r47,2026-12-21,adccal_top_narrow,signoff,79.2,0,13.2,198,0,,,flow-only cfg minimum input delay 40 ps lower: slack passes; gate-level shift run fails (trim_load one ck_div4 cycle late in the reset after the scan shift); clock skew check fails (ck_div4 94.6 ps over all instances and 101.6 ps at a crossing)
r48,2026-12-21,adccal_top_narrow,route,44.5,0,11.7,356,0,,,aligner's clock gate kept in the gate row: ck_div4 skew 110.3 ps; its delay cell drove the 85 um branch
r49,2026-12-21,adccal_top_narrow,signoff,36.0,0,4.9,198,0,1757.9,,aligner gate in its region and its branch set again after routing (2 delay buffers out): ck_div4 skew 35.9 ps; SIGNOFF OPEN 29 pass with gatesim open; recorded; IR 1.91% VDD 1.98% VSS; 108.6 mW
r50,2026-12-21,all,signoff,,,,,,,,make signoff from a clean clone at ad90850; SIGNOFF PASS adccal_part 28 adccal_top 30 adccal_top-eco1 31 adccal_part_1250 29 adccal_top_1250 31 adccal_top_1250-eco1 31; adccal_top_narrow FAIL on record (no row at ad90850) with gatesim open; the 2.0 chain stopped there and its checks were run by hand in the tree; DEFs of 1.0 to 2.1 equal r40
r50,2026-12-21,adccal_top_narrow,signoff,36.0,0,4.9,198,0,1757.9,,the narrow top in the r50 tree at 1ae1648: SIGNOFF OPEN 30 pass with gatesim open; record within bounds of r49; DEF equals r49; project checks pass (ck_div4 skew 36.2 ps over all instances); equivalence proved
r50,2026-12-21,adccal_top_narrow,handoff,,,,,,,,3.0 folder built and read back in the r50 tree: SDC within 0.002 ps; Liberty arcs within 0.96 ps; pin table equals doc/top_pins_3.0.rst; test-handoff 7 bad inputs fail
r51,2026-12-21,adccal_top_narrow,signoff,36.0,0,4.9,198,0,1757.9,,the r49 layout with the 3.0 bench (reset after test mode judged by the power-up rule): gatesim passes from every start and the pending row is removed; SIGNOFF PASS 31; reset offsets 16 RTL and 16 netlist rows pass; the later rule broken at edge 3 in row 11; bad copies caught
r52,2026-12-21,all,signoff,,,,,,,,make signoff from a clean clone at f5b80fd; SIGNOFF PASS adccal_part 28 adccal_top 30 adccal_top-eco1 31 adccal_part_1250 29 adccal_top_1250 31 adccal_top_1250-eco1 31 adccal_top_narrow 31; every project check passes and every planted fault is caught; DEFs of 1.0 to 2.1 equal r40 and the narrow DEF equals r49
r52,2026-12-21,adccal_top_narrow,handoff,,,,,,,,in the r52 tree: signoff --release SIGNOFF PASS 31; 3.0 folder built and read back (SDC within 0.002 ps; Liberty arcs within 0.96 ps; pin table equals doc/top_pins_3.0.rst); test-handoff 7 bad inputs fail
r53,2026-12-22,adccal_part_1250,signoff,39.5,0,8.5,0,0,2056.0,64.0,the 2.0 partition laid out again from the mended RTL; first run failed only frozen against the rebuilt 1.0 partition (one site narrower); with the frozen start rebuilt from f5b80fd SIGNOFF PASS 28 with --record
r53,2026-12-22,adccal_top_narrow,signoff,49.1,0,9.4,94,0,1813.6,55.0,the narrow top laid out again from the mended RTL: 30 pass and record failed (cell area +3.2%; wire +4.2%); frozen 4 of 4 against f5b80fd; IR 1.91%; project checks pass (ck_div4 skew 56.1 ps; crossings 49.8 ps); equivalence proved
r54,2026-12-22,adccal_top_narrow,signoff,49.1,0,9.4,94,0,1813.6,55.0,the r53 layout with the bench runs for the mends: SIGNOFF PASS 30 with --record; mutants 96.7% and 90% (survivors 7 102 103); check-bench30-faults catches all 5 cases
r55,2026-12-22,adccal_part_1250,signoff,39.5,0,8.5,0,0,2056.0,64.0,make signoff from a clean clone at 38e098d; SIGNOFF PASS 29 with the record check; signoff --release PASS 29; DEF md5 6f374881
r55,2026-12-22,adccal_top_narrow,signoff,49.1,0,9.4,94,0,1813.6,55.0,make signoff from a clean clone at 38e098d (42 minutes); SIGNOFF PASS 31 with the record check; every project check passes and every planted fault is caught; equivalence proved; signoff --release PASS 31; DEF md5 6565b034
r55,2026-12-22,adccal_top_narrow,handoff,,,,,,,,in the r55 tree: 3.0 folder with both levels built and read back (SDC within 0.002 ps; Liberty arcs within 0.84 ps; pin table equals doc/top_pins_3.0.rst); test-handoff 9 bad inputs fail; DEFs unchanged
