source $::env(LAYOUT_DIR)/adccal_top/geometry.tcl

# Sizes and places of the narrow top. Groups 0 and 1 form the south row and 2 and
# 3 the north row, each tile as in the 2.x row: a macro column of two mirrored
# columns around a pin channel, then the partition. The tiles of a row keep the
# x places of the 2.x row's first two tiles, the middle channel separates the
# rows, and the east strip takes what the utilization target leaves.
proc narrow_geometry { } {
  set row [top_geometry]
  set partition [master_of_cell $::env(PARTITION_CELL)]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set part_width [expr { double([$partition getWidth]) / $dbu }]
  set part_height [expr { double([$partition getHeight]) / $dbu }]
  set margin [dict get $row margin]
  set y_step 0.048

  # ROWS
  set south_y [dict get $row part_y]
  set north_y [snap_up [expr { $south_y + $part_height + $::env(MIDDLE_CHANNEL_UM) }] $y_step]
  set core_height [snap_up [expr { $north_y + $part_height + $::env(NORTH_CHANNEL_UM) - $margin }] 0.27]
  set macro_offset [expr { [dict get $row macro_y] - $south_y }]
  set tiles [lrange [dict get $row groups] 0 1]
  set groups {}
  foreach part_y [list $south_y $north_y] {
    foreach tile $tiles {
      dict set tile part_y $part_y
      dict set tile macro_y [expr { $part_y + $macro_offset }]
      lappend groups $tile
    }
  }
  set groups_east [expr { [dict get [lindex $tiles end] part_x] + $part_width }]

  # EAST STRIP
  set partitions [dict get $row partitions]
  set part_area [dict get $row part_area]
  set needed [expr { ([dict get $row placed_area] + [dict get $row macro_area]) * 100.0 / $::env(CORE_UTILIZATION_TARGET) }]
  set outside [expr { ($groups_east - $margin) * $core_height - $partitions * $part_area }]
  set east_strip [expr { max($::env(EAST_STRIP_UM), ($needed - $outside) / $core_height) }]
  set core_width [snap_up [expr { $groups_east + $east_strip - $margin }] 0.054]

  # Once the floorplan stands, its core counts, not the cells that later stages add.
  set core [[ord::get_db_block] getCoreArea]
  if { [$core dx] > 0 } {
    set core_width [expr { double([$core dx]) / $dbu }]
    set core_height [expr { double([$core dy]) / $dbu }]
  }

  return [dict merge $row [dict create core_width $core_width core_height $core_height \
    die_width [expr { $core_width + 2 * $margin }] die_height [expr { $core_height + 2 * $margin }] \
    groups $groups part_width $part_width part_height $part_height]]
}

# X ranges over which a column's crossing wires run: from the westmost to the
# eastmost sample or DSP pin of its partitions, with a margin on each side. Only
# the partition master is read, so the ranges are known before any placement.
proc crossing_spans { geometry } {
  set partition [master_of_cell $::env(PARTITION_CELL)]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach mterm [$partition getMTerms] {
    if { ![regexp {^(adc_data|corr_data)\[} [$mterm getName]] } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr { min($low, double([$box xMin]) / $dbu) }]
        set high [expr { max($high, double([$box xMax]) / $dbu) }]
      }
    }
  }
  set spans {}
  foreach group [lrange [dict get $geometry groups] 0 1] {
    set x [dict get $group part_x]
    lappend spans [list [expr { $x + $low - $::env(CROSSING_MARGIN_UM) }] \
      [expr { $x + $high + $::env(CROSSING_MARGIN_UM) }]]
  }
  return $spans
}

# M7 STRAPS
# Each set is a VSS strap and then a VDD strap. Over a crossing span the sets are
# spread evenly, elsewhere they repeat at the 2.x pitch. Returns the left edge of
# each region's first set, the pitch and the number of sets.
set ::m7_strap_width 0.64
set ::m7_strap_spacing 0.352
set ::m7_wide_spacing 0.072 ;# M7 spacing beside a wire wider than 0.033 um

proc m7_strap_sets { geometry } {
  set set_width [expr { 2 * $::m7_strap_width + $::m7_strap_spacing }]
  set core_west [dict get $geometry margin]
  set core_east [expr { $core_west + [dict get $geometry core_width] }]
  set regions {}
  set west [expr { $core_west + 1.0 }]
  foreach span [crossing_spans $geometry] {
    lassign $span low high
    lappend regions [list $west [expr { $low - 0.3 }] 2.7] [list $low $high span]
    set west [expr { $high + 0.3 }]
  }
  lappend regions [list $west [expr { $core_east - 0.3 }] 2.7]

  set sets {}
  foreach region $regions {
    lassign $region low high pitch
    if { $pitch eq "span" } {
      set pitch [expr { ($high - $low) / $::env(CROSSING_PAIRS) }]
      set start [expr { $low + ($pitch - $set_width) / 2 }]
      set count $::env(CROSSING_PAIRS)
    } else {
      set start $low
      set count [expr { int(floor(($high - $set_width - $low) / $pitch + 1e-9)) + 1 }]
    }
    lappend sets [list [expr { round($start * 1000) / 1000.0 }] [expr { round($pitch * 1000) / 1000.0 }] $count]
  }
  return $sets
}

# The x ranges of the M7 straps, each with its net
proc m7_straps { geometry } {
  set straps {}
  foreach region [m7_strap_sets $geometry] {
    lassign $region start pitch count
    for { set index 0 } { $index < $count } { incr index } {
      set x [expr { $start + $index * $pitch }]
      lappend straps [list $x [expr { $x + $::m7_strap_width }] VSS]
      set x [expr { $x + $::m7_strap_width + $::m7_strap_spacing }]
      lappend straps [list $x [expr { $x + $::m7_strap_width }] VDD]
    }
  }
  return $straps
}

# M7 track positions in a range that no strap blocks
proc free_m7_tracks { geometry low high } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
  set keep_out [expr { $::m7_wide_spacing + 0.016 }]
  set straps [m7_straps $geometry]
  set free {}
  foreach track [$grid getGridX] {
    set x [expr { double($track) / $dbu }]
    if { $x < $low || $x > $high } {
      continue
    }
    set blocked 0
    foreach strap $straps {
      lassign $strap west east
      if { $x > $west - $keep_out && $x < $east + $keep_out } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      lappend free $x
    }
  }
  return $free
}
