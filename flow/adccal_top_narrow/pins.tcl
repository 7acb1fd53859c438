source $::env(LAYOUT_DIR)/scripts/pin_helpers.tcl
source $::env(LAYOUT_DIR)/adccal_top_narrow/geometry.tcl

set geometry [narrow_geometry]
set height [die_height]

proc group_of { inst_name } {
  regexp {(\d+)$} $inst_name -> group
  return $group
}

proc group_x { group key } {
  set inst [[ord::get_db_block] findInst "$::env(PARTITION_PREFIX)$group"]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([expr { $key eq "west" ? [$box xMin] : [$box xMax] }]) / $dbu }]
}

# BUSES
# A port whose partition is in the edge's own row goes straight across the
# channel on M5. One whose partition is in the far row crosses the near
# partition on M7, which is the only layer the top has there.
set crossing {}
foreach { bus edge near_groups } { adc_data south {0 1} dsp_data north {2 3} } {
  foreach port [bus_bits $bus] {
    lassign [partition_pin $port] inst x
    set group [group_of $inst]
    set y [expr { $edge eq "south" ? 0.0 : $height }]
    if { $group in $near_groups } {
      place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    } else {
      dict lappend crossing [expr { $group % 2 }] [list $x $port $y]
    }
  }
}

# CROSSING TRACKS
# A column's sample and DSP wires pass side by side through the middle channel,
# so every one of them takes an M7 track of its own. Tracks are given in the
# order of the partition pins, each as near to its pin as the order allows.
set spans [crossing_spans $geometry]
dict for { column wires } $crossing {
  lassign [lindex $spans $column] low high
  set free [free_m7_tracks $geometry $low $high]
  set wires [lsort -real -index 0 $wires]
  set count [llength $wires]
  if { $count > [llength $free] } {
    utl::error FLW 966 "Column $column has $count crossing wires and [llength $free] free M7 tracks."
  }
  set chosen {}
  set previous -1
  foreach wire $wires {
    set target [lindex $wire 0]
    set nearest 0
    foreach x $free {
      if { $x >= $target } {
        break
      }
      incr nearest
    }
    if { $nearest > 0 && $nearest < [llength $free] &&
         $target - [lindex $free [expr { $nearest - 1 }]] < [lindex $free $nearest] - $target } {
      incr nearest -1
    }
    set previous [expr { max($previous + 1, min($nearest, [llength $free] - 1)) }]
    lappend chosen $previous
  }
  set last [llength $free]
  for { set index [expr { $count - 1 }] } { $index >= 0 } { incr index -1 } {
    set last [expr { min([lindex $chosen $index], $last - 1) }]
    lset chosen $index $last
  }
  set moved 0.0
  foreach wire $wires track $chosen {
    lassign $wire target port y
    set x [lindex $free $track]
    set moved [expr { max($moved, abs($x - $target)) }]
    place_pin -pin_name $port -layer M7 -location [list $x $y] -force_to_die_boundary
  }
  utl::info FLW 967 [format "Column %d: %d crossing wires on %d free M7 tracks from %.3f to %.3f um, at most %.3f um from their partition pins." \
    $column $count [llength $free] $low $high $moved]
}

# SOUTH EDGE
# The trim writer sits in the south channel under group 1's macro column.
place_pin_row [port_group {trim_clk trim_data trim_load}] south M5 \
  [expr { [dict get [lindex [dict get $geometry groups] 1] west_x] + 2.0 }] [expr { [group_x 1 west] - 2.0 }]

# NORTH EDGE
place_pin_row [port_group {div_sync}] north M5 [expr { [group_x 2 west] - 6.0 }] [expr { [group_x 2 west] - 4.0 }]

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
