# Sign-off times the narrow top with the 2.0 top's constraints, which the flow reads
# here too.
source $::env(PROJECT_DIR)/constraints/adccal_top_1250.sdc

# FLOW ONLY
# In shift, sign-off times the configuration inputs against the mean ck_scan arrival,
# which in this layout comes up to 35 ps before the decoder's registers. The flow reads
# func, whose budgets count from the mean ck_div4 arrival, and left two of these paths
# 1.3 ps short of hold at the fast corner. The flow's hold repair therefore works to a
# minimum input delay 40 ps below the specification's.
if {!$held} {
  set_input_delay {*}$div4_clock -min -40 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
}
