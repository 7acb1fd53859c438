source $::env(LAYOUT_DIR)/scripts/scan_cells.tcl

proc master_of_cell { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 950 "No LEF for $name."
  }
  return $master
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

# Sizes and places of the top. Groups stand west to east, each its macro column
# (two mirrored columns of two macros around a pin channel) and then its
# partition. The south channel runs under them all, the north channel over
# them, and the decoder takes a strip at the east edge, as wide as the target
# utilization allows.
proc top_geometry { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set partition [master_of_cell $::env(PARTITION_CELL)]
  set macro [master_of_cell $::env(BUFFER_MACRO_CELL)]
  set part_width [expr { double([$partition getWidth]) / $dbu }]
  set part_height [expr { double([$partition getHeight]) / $dbu }]
  set macro_width [expr { double([$macro getWidth]) / $dbu }]
  set macro_height [expr { double([$macro getHeight]) / $dbu }]

  # TOP AREA
  # The top's own cells count with scan flops, and the macros in full. Placement
  # then adds buffers at the ports, behind the tie cells and on long nets, which
  # the growth factor covers.
  set own_area 0.0
  set macro_area 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { $master eq $partition } {
      incr partitions
      continue
    }
    set twin_name [scan_twin_name [$master getName]]
    if { $twin_name ne "" } {
      set master [$db findMaster $twin_name]
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set own_area [expr { $own_area + $area }]
    }
  }

  # WIDTHS
  # Macro x positions are kept on a multiple of 0.432 um, where the M5 tracks and
  # the sites meet, and y positions on a multiple of 0.048 um, the M4 track pitch,
  # so the macros' pins lie on the top's tracks.
  set x_step 0.432
  set y_step 0.048
  set pin_channel $::env(MACRO_PIN_CHANNEL_UM)
  set macro_gap $::env(MACRO_PARTITION_GAP_UM)
  set core_height [snap_up [expr { $::env(SOUTH_CHANNEL_UM) + $part_height + $::env(NORTH_CHANNEL_UM) }] 0.27]
  set placed_area [expr { $own_area * $::env(PLACED_CELL_GROWTH) }]
  set outside_needed [expr { ($placed_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET) }]

  # PLACES
  set margin $::env(CORE_MARGIN_UM)
  set part_y [snap_up [expr { $margin + $::env(SOUTH_CHANNEL_UM) }] $y_step]
  set macro_y [snap_up [expr { $part_y + $part_height - 2 * $macro_height }] $y_step]
  set groups {}
  set x $margin
  for { set group 0 } { $group < $partitions } { incr group } {
    set west_x [snap_up $x $x_step]
    set east_x [snap_up [expr { $west_x + $macro_width + $pin_channel }] $x_step]
    set part_x [snap_up [expr { $east_x + $macro_width + $macro_gap }] $x_step]
    lappend groups [dict create west_x $west_x east_x $east_x part_x $part_x]
    set x [expr { $part_x + $part_width + $::env(GROUP_GAP_UM) }]
  }
  set groups_east [expr { $x - $::env(GROUP_GAP_UM) }]

  # EAST STRIP
  set outside [expr { ($groups_east - $margin) * $core_height - $partitions * $part_width * $part_height }]
  set east_strip [expr { max($::env(EAST_STRIP_UM), ($outside_needed - $outside) / $core_height) }]
  set core_width [snap_up [expr { $groups_east + $east_strip - $margin }] 0.054]

  return [dict create \
    margin $margin core_width $core_width core_height $core_height \
    die_width [expr { $core_width + 2 * $margin }] die_height [expr { $core_height + 2 * $margin }] \
    part_y $part_y macro_y $macro_y macro_height $macro_height groups $groups \
    own_area $own_area placed_area $placed_area macro_area $macro_area part_area [expr { $part_width * $part_height }] \
    partitions $partitions]
}
