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
  # The top's clock mux drives ck_scan into the partition's only clock pin during shift.
  create_clock -name ck_scan -period 10000 [get_ports ck_adc]
} else {
  create_clock -name ck_adc -period 800 [get_ports ck_adc]

  # The divider's gate passes every second ck_adc pulse. The gate's own clock pin is the
  # source, so that the tree up to it counts in the latency.
  create_generated_clock -name ck_div2 -master_clock ck_adc -edges {1 2 5} \
    -source [get_pins *u_divider*u_gate_div2*u_icg/CLK] [get_pins *u_divider*u_gate_div2*u_icg/GCLK]
  # The divider's second gate passes every fourth pulse.
  create_generated_clock -name ck_div4 -master_clock ck_adc -edges {1 2 9} \
    -source [get_pins *u_divider*u_gate_div4*u_icg/CLK] [get_pins *u_divider*u_gate_div4*u_icg/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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

# FUNCTIONAL PORTS
if {$mode ne "shift"} {
  set adc_clock [at_mean_arrival ck_adc]
  set div2_clock [at_mean_arrival ck_div2]
  set div4_clock [at_mean_arrival ck_div4]

  # Samples. The top allows 320 ps at its adc_data pins, and its port buffer and the
  # short wire to the partition's south edge take about 80 ps more.
  set_input_delay {*}$adc_clock -max 400 [get_ports adc_data*]
  set_input_delay {*}$adc_clock -min 0 [get_ports adc_data*]

  # Corrected samples. The top allows 890 ps after its dsp_data pins, and its buffers
  # and north-channel wire take about 80 ps more.
  set_output_delay {*}$div2_clock -max 970 [get_ports corr_data*]
  set_output_delay {*}$div2_clock -min 0 [get_ports corr_data*]

  # buf_data feeds the group's macros beside the west edge: about 55 ps of setup (50 ps
  # derated by 10%), one hold delay cell of about 60 ps and wire, rounded up to 250 ps.
  set_output_delay {*}$div2_clock -max 250 [get_ports buf_data*]
  set_output_delay {*}$div2_clock -min 0 [get_ports buf_data*]

  # Reset and phase. They leave registers at the top's west corner and cross up to
  # 250 um of the south channel, so the top keeps 500 ps of the ck_adc period.
  set_input_delay {*}$adc_clock -max 500 [get_ports {sync_rst_n sync_phase}]
  set_input_delay {*}$adc_clock -min 0 [get_ports {sync_rst_n sync_phase}]

  # LMS updates, register bus and skew trims. Both ends are ck_div4 registers, and the
  # top's aligner, decoder and trim writer keep half the ck_div4 period for their wire.
  set bus_inputs [get_ports {upd_* reg_valid reg_write reg_addr* reg_wdata* skew_busy*}]
  set bus_outputs [get_ports {reg_rvalid reg_rdata* skew_valid skew_lane* skew_trim*}]
  set_input_delay {*}$div4_clock -max 1600 $bus_inputs
  set_input_delay {*}$div4_clock -min 0 $bus_inputs
  set_output_delay {*}$div4_clock -max 1600 $bus_outputs
  set_output_delay {*}$div4_clock -min 0 $bus_outputs

  # Test ports. Outside shift the top keeps 200 ps at its pins, and about 250 ps of top
  # wire lies between them and the partition's south edge. The flow also times scan_en
  # and test_mode, which sign-off holds.
  set_input_delay {*}$adc_clock -max 450 [get_ports scan_in*]
  set_input_delay {*}$adc_clock -min 0 [get_ports scan_in*]
  set_output_delay {*}$adc_clock -max 450 [get_ports scan_out*]
  set_output_delay {*}$adc_clock -min 0 [get_ports scan_out*]
  if {!$held} {
    set_input_delay {*}$adc_clock -max 450 [get_ports {scan_en test_mode}]
    set_input_delay {*}$adc_clock -min 0 [get_ports {scan_en test_mode}]
  }
}

# SHIFT PORTS
# The top allows 2,000 ps (a fifth of the ck_scan period) at its pins, and about 250 ps
# of top wire lies between the west test pins and the partition's south edge.
if {$mode eq "shift"} {
  set scan_clock [at_mean_arrival ck_scan]
  set shift_inputs [get_ports {adc_data* sync_rst_n sync_phase scan_in* upd_* reg_valid reg_write reg_addr* reg_wdata* skew_busy*}]
  set_input_delay {*}$scan_clock -max 2250 $shift_inputs
  set_input_delay {*}$scan_clock -min 0 $shift_inputs
  set_output_delay {*}$scan_clock -max 2250 [all_outputs]
  set_output_delay {*}$scan_clock -min 0 [all_outputs]
}
