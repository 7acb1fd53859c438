name,figure,value
adccal_part,bench_adc_to_dsp_cycles,7
adccal_part,bench_cycles,6598
adccal_part,bench_ref_to_coef_cycles,6
adccal_part,bench_samples_per_cycle,64
adccal_part,bench_trim_to_adc_cycles,19
adccal_part,cell_area_um2,2034.45
adccal_part,core_area_um2,3244.11
adccal_part,die_area_um2,3507.95
adccal_part,excepted_endpoints,0
adccal_part,exceptions,2
adccal_part,hold_slack_ns,0.00812
adccal_part,period_ns,0.8889
adccal_part,power_mw,6.04116
adccal_part,setup_slack_ns,0.062045
adccal_part,synth_cells,11402
adccal_part,timed_endpoints,12362
adccal_part,wire_length_um,64810.9
adccal_part_1250,bench_adc_to_dsp_cycles,7
adccal_part_1250,bench_cycles,6598
adccal_part_1250,bench_hold_last_load_cycles,9
adccal_part_1250,bench_ref_to_coef_cycles,6
adccal_part_1250,bench_samples_per_cycle,64
adccal_part_1250,bench_trim_to_adc_cycles,19
adccal_part_1250,cell_area_um2,2056.03
adccal_part_1250,core_area_um2,3244.11
adccal_part_1250,die_area_um2,3507.95
adccal_part_1250,excepted_endpoints,0
adccal_part_1250,exceptions,2
adccal_part_1250,hold_slack_ns,0.008487
adccal_part_1250,period_ns,0.8
adccal_part_1250,power_mw,6.40722
adccal_part_1250,setup_slack_ns,0.039533
adccal_part_1250,synth_cells,11275
adccal_part_1250,timed_endpoints,12382
adccal_part_1250,wire_length_um,65630.6
adccal_top,bench_adc_to_dsp_cycles,7
adccal_top,bench_cycles,6598
adccal_top,bench_ref_to_coef_cycles,6
adccal_top,bench_samples_per_cycle,64
adccal_top,bench_trim_to_adc_cycles,19
adccal_top,cell_area_um2,1779.62
adccal_top,core_area_um2,25069
adccal_top,die_area_um2,25862.9
adccal_top,excepted_endpoints,4100
adccal_top,exceptions,8
adccal_top,hold_slack_ns,0.010754
adccal_top,max_delays_ns,0.4
adccal_top,multicycles,3
adccal_top,period_ns,0.8889
adccal_top,power_mw,98.1176
adccal_top,setup_slack_ns,0.060809
adccal_top,synth_cells,5576
adccal_top,timed_endpoints,9990
adccal_top,wire_length_um,142236
adccal_top-eco1,bench_adc_to_dsp_cycles,7
adccal_top-eco1,bench_cycles,6598
adccal_top-eco1,bench_hold_last_load_cycles,9
adccal_top-eco1,bench_ref_to_coef_cycles,6
adccal_top-eco1,bench_samples_per_cycle,64
adccal_top-eco1,bench_trim_to_adc_cycles,19
adccal_top-eco1,cell_area_um2,1780.87
adccal_top-eco1,core_area_um2,25069
adccal_top-eco1,die_area_um2,25862.9
adccal_top-eco1,excepted_endpoints,4100
adccal_top-eco1,exceptions,8
adccal_top-eco1,hold_slack_ns,0.010645
adccal_top-eco1,max_delays_ns,0.4
adccal_top-eco1,multicycles,3
adccal_top-eco1,period_ns,0.8889
adccal_top-eco1,power_mw,98.1189
adccal_top-eco1,setup_slack_ns,0.060782
adccal_top-eco1,synth_cells,5343
adccal_top-eco1,timed_endpoints,9994
adccal_top-eco1,wire_length_um,144974
adccal_top_1250,bench_adc_to_dsp_cycles,7
adccal_top_1250,bench_cycles,6598
adccal_top_1250,bench_hold_last_load_cycles,9
adccal_top_1250,bench_ref_to_coef_cycles,6
adccal_top_1250,bench_samples_per_cycle,64
adccal_top_1250,bench_trim_to_adc_cycles,19
adccal_top_1250,cell_area_um2,1801.53
adccal_top_1250,core_area_um2,25069
adccal_top_1250,die_area_um2,25862.9
adccal_top_1250,excepted_endpoints,4100
adccal_top_1250,exceptions,8
adccal_top_1250,hold_slack_ns,0.013319
adccal_top_1250,max_delays_ns,0.4
adccal_top_1250,multicycles,3
adccal_top_1250,period_ns,0.8
adccal_top_1250,power_mw,107.804
adccal_top_1250,setup_slack_ns,0.057877
adccal_top_1250,synth_cells,5364
adccal_top_1250,timed_endpoints,10118
adccal_top_1250,wire_length_um,143514
adccal_top_1250-eco1,bench_adc_to_dsp_cycles,7
adccal_top_1250-eco1,bench_cycles,6598
adccal_top_1250-eco1,bench_hold_last_load_cycles,9
adccal_top_1250-eco1,bench_ref_to_coef_cycles,6
adccal_top_1250-eco1,bench_samples_per_cycle,64
adccal_top_1250-eco1,bench_trim_to_adc_cycles,19
adccal_top_1250-eco1,cell_area_um2,1801.53
adccal_top_1250-eco1,core_area_um2,25069
adccal_top_1250-eco1,die_area_um2,25862.9
adccal_top_1250-eco1,excepted_endpoints,4100
adccal_top_1250-eco1,exceptions,8
adccal_top_1250-eco1,hold_slack_ns,0.013319
adccal_top_1250-eco1,max_delays_ns,0.4
adccal_top_1250-eco1,multicycles,3
adccal_top_1250-eco1,period_ns,0.8
adccal_top_1250-eco1,power_mw,107.804
adccal_top_1250-eco1,setup_slack_ns,0.057877
adccal_top_1250-eco1,synth_cells,5358
adccal_top_1250-eco1,timed_endpoints,10120
adccal_top_1250-eco1,wire_length_um,143735
adccal_top_narrow,bench_adc_to_dsp_cycles,7
adccal_top_narrow,bench_cycles,6598
adccal_top_narrow,bench_hold_last_load_cycles,9
adccal_top_narrow,bench_ref_to_coef_cycles,6
adccal_top_narrow,bench_samples_per_cycle,64
adccal_top_narrow,bench_trim_to_adc_cycles,19
adccal_top_narrow,cell_area_um2,1813.56
adccal_top_narrow,core_area_um2,25492.8
adccal_top_narrow,die_area_um2,26194.4
adccal_top_narrow,excepted_endpoints,4100
adccal_top_narrow,exceptions,8
adccal_top_narrow,hold_slack_ns,0.009433
adccal_top_narrow,max_delays_ns,0.4
adccal_top_narrow,multicycles,3
adccal_top_narrow,period_ns,0.8
adccal_top_narrow,power_mw,109.102
adccal_top_narrow,setup_slack_ns,0.049091
adccal_top_narrow,synth_cells,5377
adccal_top_narrow,timed_endpoints,10154
adccal_top_narrow,wire_length_um,230604
