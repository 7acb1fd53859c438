source $::env(LAYOUT_DIR)/scripts/pin_helpers.tcl

set width [die_width]
set height [die_height]

# SOUTH EDGE
# Samples come up from the ADC pins below the partition, the clock, reset, phase
# and scan from the top's south channel, which meets the edge at its middle.
place_pin_row [port_group {skew_valid skew_lane skew_trim skew_busy}] south M5 \
  [expr { 0.02 * $width }] [expr { 0.14 * $width }]
place_pin_row [lrange [bus_bits adc_data] 0 63] south M5 \
  [expr { 0.15 * $width }] [expr { 0.45 * $width }]
place_pin_row [port_group {scan_in sync_rst_n sync_phase ck_adc test_mode scan_en scan_out}] south M5 \
  [expr { 0.46 * $width }] [expr { 0.54 * $width }]
place_pin_row [lrange [bus_bits adc_data] 64 127] south M5 \
  [expr { 0.55 * $width }] [expr { 0.98 * $width }]

# NORTH EDGE
# The update and register buses run in the top's north channel from the aligner
# and decoder, so they enter at the west end, ahead of the DSP bits.
place_pin_row [port_group {upd_* reg_*}] north M5 \
  [expr { 0.02 * $width }] [expr { 0.18 * $width }]
place_pin_row [bus_bits corr_data] north M5 \
  [expr { 0.20 * $width }] [expr { 0.98 * $width }]

# WEST EDGE
# Buffer writes face the group's macro column, which stands level with the
# partition's north end, lowest bits at its south end.
place_pin_row [bus_bits buf_data] west M4 \
  [expr { $height - $::env(BUFFER_COLUMN_HEIGHT_UM) }] [expr { $height - 1.0 }]

check_pins_placed
