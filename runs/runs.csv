run,date_utc,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,note
r01,2026-12-20,both,synthesis,,,,,,1666,,GAIN_WIDTH sweep 5 to 8; 8 chosen (11059 partition logic cells); area is the partition at 8
r02,2026-12-20,adccal_part,global placement,39.0,0,,,,1946.7,59.8,ck_adc worst; ck_div2 +127.8 and ck_div4 +127.4; 8 chains of 351 to 352 flops
r03,2026-12-20,adccal_top,global placement,23.3,0,,,,1229.3,48.2,floorplan check failed on utilization (target 52)
r04,2026-12-20,adccal_top,global placement,103.1,0,,,,1251.0,52.2,north channel ten rows and east strip sized by the target; floorplan check passed
