# MODE
# Sign-off names its mode. The flow reads func with test_mode and scan_en free, so that
# shift paths through the scan muxes get hold repair.
set mode func
set held 0
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set held 1
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name ck_scan -period 10000 [get_ports ck_scan]
} else {
  create_clock -name ck_adc -period 800 [get_ports ck_adc]

  # The divider's gate passes every second ck_adc pulse. The gate's own clock pin is the
  # source, so that the trunk and the clock mux count in the latency.
  create_generated_clock -name ck_div2 -master_clock ck_adc -edges {1 2 5} \
    -source [get_pins *u_divider*u_gate_div2*u_icg/CLK] [get_pins *u_divider*u_gate_div2*u_icg/GCLK]
  # The divider's second gate passes every fourth pulse.
  create_generated_clock -name ck_div4 -master_clock ck_adc -edges {1 2 9} \
    -source [get_pins *u_divider*u_gate_div4*u_icg/CLK] [get_pins *u_divider*u_gate_div4*u_icg/GCLK]

  # Each forwarded clock leaves by a gate of its own on the root clock, whose enable
  # follows the divider's ck_div4 enable, so the port carries ck_div4.
  create_generated_clock -name trim_clk -master_clock ck_adc -edges {1 2 9} \
    -source [get_pins *u_gate_trim_clk*u_icg/CLK] [get_ports trim_clk]
  # The configuration link's clock, forwarded like trim_clk.
  create_generated_clock -name cfg_clk -master_clock ck_adc -edges {1 2 9} \
    -source [get_pins *u_gate_cfg_clk*u_icg/CLK] [get_ports cfg_clk]
}

if {!$held} {
  create_clock -name ck_scan -period 10000 [get_ports ck_scan]
  # ck_scan and ck_adc meet only at the clock mux, whose select test_mode is static, so
  # the registers behind it see exactly one of them.
  set_clock_groups -physically_exclusive \
    -group [get_clocks {ck_adc ck_div2 ck_div4 trim_clk cfg_clk}] -group [get_clocks ck_scan]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The buffer macros have only a typical view, so they take 10% in place of 5%, and
# their setup and hold times both grow by 10% (the timer derates hold checks early).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST MODE
if {$held} {
  # test_mode is static during test and selects the mode.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
  # scan_en is held in each sign-off mode, while the flow leaves it free.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# RESET
# rst_n is asynchronous and goes only to the reset synchronizer, which takes it at any
# time. Its wire from the west pin is bounded without clock latency, and hold is not
# checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 400
set_false_path -hold -from [get_ports rst_n]

# The flow's endpoint check wants a clock at the synchronizer's first stage, so there
# rst_n also gets an input delay. The bound above still decides its setup.
if {!$held} {
  set_input_delay -clock ck_adc 0 [get_ports rst_n]
}

# FUNCTIONAL PORTS
if {$mode ne "shift"} {
  set adc_clock [at_mean_arrival ck_adc]
  set div2_clock [at_mean_arrival ck_div2]
  set div4_clock [at_mean_arrival ck_div4]

  # ADC samples and reference
  set_input_delay {*}$adc_clock -max 320 [get_ports adc_data*]
  set_input_delay {*}$adc_clock -min 0 [get_ports adc_data*]
  set_input_delay {*}$adc_clock -max 400 [get_ports {ref_valid ref_first ref_data*}]
  set_input_delay {*}$adc_clock -min 0 [get_ports {ref_valid ref_first ref_data*}]

  # DSP
  set_output_delay {*}$div2_clock -max 890 [get_ports dsp_data*]
  set_output_delay {*}$div2_clock -min 0 [get_ports dsp_data*]
  set_output_delay {*}$adc_clock -max 440 [get_ports div_sync]
  set_output_delay {*}$adc_clock -min 0 [get_ports div_sync]

  # The partitions' timing views fold their own ck_div2 launch onto their ck_adc pin.
  # corr_data changes only in the ck_adc cycle after a ck_div2 edge (assertion
  # corr_data_stable in adccal_part), so these paths get one ck_div2 period.
  set corr_pins [get_pins u_part*/corr_data*]
  set_multicycle_path 2 -setup -start -through $corr_pins -to [get_ports dsp_data*]
  # The hold check stays at the same edge.
  set_multicycle_path 1 -hold -start -through $corr_pins -to [get_ports dsp_data*]

  # Configuration and trims. The budgets count from the mean ck_div4 register arrival.
  # The forwarded clocks are placed within 30 ps of that mean, so that a partner that
  # times from cfg_clk or trim_clk sees the same budgets.
  set cfg_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
  set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* trim_data* trim_load*}]
  set_input_delay {*}$div4_clock -max 1900 $cfg_inputs
  set_input_delay {*}$div4_clock -min 0 $cfg_inputs
  set_output_delay {*}$div4_clock -max 1900 $cfg_outputs
  set_output_delay {*}$div4_clock -min 0 $cfg_outputs

  # Scan ports. Outside shift no partner samples the chains, so they get a short
  # budget that leaves the top's wire from partition 3 to the west pins its period.
  set_input_delay {*}$adc_clock -max 200 [get_ports scan_in*]
  set_input_delay {*}$adc_clock -min 0 [get_ports scan_in*]
  set_output_delay {*}$adc_clock -max 200 [get_ports scan_out*]
  set_output_delay {*}$adc_clock -min 0 [get_ports scan_out*]
}

# ALIGNMENT BUFFER
# The macros' write pins take buf_data, which the partitions' views also launch on
# every ck_adc edge. buf_data is driven by the same registers as corr_data, so the
# assertion corr_data_stable covers it and it gets the same ck_div2 period.
if {$mode ne "shift"} {
  set buf_pins [get_pins u_part*/buf_data*]
  set_multicycle_path 2 -setup -start -through $buf_pins -to [get_clocks ck_div2]
  # The hold check stays at the same edge.
  set_multicycle_path 1 -hold -start -through $buf_pins -to [get_clocks ck_div2]
}

# SHIFT PORTS
# The tester's scan ports get a fifth of the ck_scan period, in and out.
if {$mode eq "shift" || !$held} {
  set scan_clock [at_mean_arrival ck_scan]
  set_input_delay {*}$scan_clock -max 2000 -add_delay [get_ports scan_in*]
  set_input_delay {*}$scan_clock -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$scan_clock -max 2000 -add_delay [get_ports scan_out*]
  set_output_delay {*}$scan_clock -min 0 -add_delay [get_ports scan_out*]
}

# In shift the functional ports carry only scan data, and get the same budget.
if {$mode eq "shift"} {
  set shift_inputs [get_ports {adc_data* ref_valid ref_first ref_data* cfg_in_valid cfg_in_data* cfg_out_ready}]
  set_input_delay {*}$scan_clock -max 2000 $shift_inputs
  set_input_delay {*}$scan_clock -min 0 $shift_inputs
  set shift_outputs [get_ports {dsp_data* div_sync cfg_in_ready cfg_out_valid cfg_out_data* trim_data*}]
  set_output_delay {*}$scan_clock -max 2000 $shift_outputs
  set_output_delay {*}$scan_clock -min 0 $shift_outputs
}

# FLOW ONLY
if {!$held} {
  set_input_delay {*}$scan_clock -max 2000 [get_ports scan_en]
  set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]

  # test_mode is static, but the flow leaves it free. It is timed from ck_div4, so that
  # its paths to the divider gates, the forwarding gates and the trim loads all have a
  # period to meet.
  set_input_delay -clock ck_div4 -max 200 [get_ports test_mode]
  set_input_delay -clock ck_div4 -min 0 [get_ports test_mode]

  # The flow's endpoint check also asks for the forwarded clock ports. They get a setup
  # bound on ck_div4 alone, which leaves them a period, so that no repair treats the
  # clock as data. Their 30 ps window around the mean arrival is judged on flat timing.
  set_output_delay {*}[at_mean_arrival ck_div4] -max 0 [get_ports {trim_clk cfg_clk}]

  # The timer infers a gating check on the clock mux's select inputs, which would ask
  # for a hold delay of half a ck_adc period. test_mode never changes while the clocks
  # run, so the check is off.
  set_disable_inferred_clock_gating [get_cells *u_clock_mux*u_mux]
}
