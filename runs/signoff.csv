name,figure,value
adccal_part,bench_adc_to_dsp_cycles,7
adccal_part,bench_cycles,6586
adccal_part,bench_ref_to_coef_cycles,6
adccal_part,bench_samples_per_cycle,64
adccal_part,bench_trim_to_adc_cycles,19
adccal_part,cell_area_um2,2037.34
adccal_part,core_area_um2,3244.11
adccal_part,die_area_um2,3507.95
adccal_part,excepted_endpoints,0
adccal_part,exceptions,2
adccal_part,hold_slack_ns,0.009932
adccal_part,period_ns,0.8889
adccal_part,power_mw,6.10171
adccal_part,setup_slack_ns,0.058802
adccal_part,synth_cells,11402
adccal_part,timed_endpoints,12362
adccal_part,wire_length_um,64884.1
