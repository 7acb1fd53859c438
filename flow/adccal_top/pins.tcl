source $::env(LAYOUT_DIR)/scripts/pin_helpers.tcl

set height [die_height]

# Each port goes straight across the channel from the partition pin on its net.
proc place_over_partition { ports edge layer } {
  set y [expr { $edge eq "south" ? 0.0 : [die_height] }]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list [partition_pin_x $port] $y] \
      -force_to_die_boundary
  }
}

proc group_x { group key } {
  set inst [[ord::get_db_block] findInst "$::env(PARTITION_PREFIX)$group"]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $key eq "west" } {
    return [expr { double([$box xMin]) / $dbu }]
  }
  return [expr { double([$box xMax]) / $dbu }]
}

# SOUTH EDGE
place_over_partition [bus_bits adc_data] south M5

# The trim writer sits below the aligner, in the column between partitions 1 and 2.
place_pin_row [port_group {trim_clk trim_data trim_load}] south M5 \
  [expr { [group_x 1 east] + 2.0 }] [expr { [group_x 2 west] - 2.0 }]

# NORTH EDGE
place_over_partition [bus_bits dsp_data] north M5
place_pin_row [port_group {div_sync}] north M5 [expr { [group_x 0 west] - 6.0 }] [expr { [group_x 0 west] - 4.0 }]

# WEST EDGE
# The clock enters at the southwest corner, with the reset, reference and test
# pins just north of it.
place_pin_row [port_group {ck_adc}] west M4 1.0 1.6
set corner_pins [port_group {rst_n test_mode ck_scan scan_en ref_valid ref_first ref_data scan_in scan_out}]
place_pin_row $corner_pins west M4 2.0 [expr { 2.0 + 0.4 * [llength $corner_pins] }]

# EAST EDGE
place_pin_row [port_group {cfg_clk cfg_in_valid cfg_in_ready cfg_in_data cfg_out_valid cfg_out_ready cfg_out_data}] \
  east M4 [expr { 0.25 * $height }] [expr { 0.75 * $height }]

check_pins_placed
