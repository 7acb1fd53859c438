read_db $::env(CHECK_ODB)
if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
  source $::env(CHECK_DAMAGE)
}

# Releases of one design share its targets and are told apart by nickname.
set design $::env(DESIGN_NAME)
set level $::env(DESIGN_NICKNAME)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# TARGETS
# Utilization in percent and its tolerance at placement, top routing layer,
# supply pin layer and scan chains with their first port bit.
set targets {
  adccal_part { utilization 58 layer M6 supply_layer M6 chains 8 first_bit 0 }
  adccal_top { utilization 52 layer M7 supply_layer M7 chains 4 first_bit 32 }
}
set tolerance 3.0
set target [dict get $targets $design]

# TWO ROWS OF TILES
# The narrow derivative stands its groups in two rows, groups 0 and 1 in the south
# row. Each group's slice of the sample bus leaves the south edge and its slice of
# the DSP bus the north edge. A slice whose partition stands in the far row crosses
# the near partition on M7, the only layer that the top has over a partition, and
# the M7 straps over each column must leave at least 400 tracks for its 384 wires.
set row_plans {
  adccal_top_narrow {
    rows {{0 1} {2 3}} slices {adc_data {128 south} dsp_data {256 north}}
    near_layer M5 crossing_layer M7 crossing_tracks 400 partition_layer M6 macro_layer M4
  }
}
set row_plan [expr { [dict exists $row_plans $level] ? [dict get $row_plans $level] : {} }]

# PIN SIDES
# Port patterns by edge. A pattern with a range keeps its pins within that share
# of the edge, west to east or south to north.
set sides {
  adccal_part {
    {adc_data* south 0 1} {skew_* south 0 1}
    {ck_adc south 0.33 0.67} {sync_rst_n south 0.33 0.67} {sync_phase south 0.33 0.67}
    {test_mode south 0.33 0.67} {scan_en south 0.33 0.67}
    {scan_in* south 0.33 0.67} {scan_out* south 0.33 0.67}
    {corr_data* north 0 1} {upd_* north 0 0.5} {reg_* north 0 0.5}
    {buf_data* west 0 1}
  }
  adccal_top {
    {adc_data* south 0 1} {trim_* south 0 1}
    {dsp_data* north 0 1} {div_sync north 0 1}
    {ck_adc west 0 0.05} {ck_scan west 0 0.5} {rst_n west 0 0.5} {test_mode west 0 0.5}
    {scan_en west 0 0.5} {scan_in* west 0 0.5} {scan_out* west 0 0.5} {ref_* west 0 0.5}
    {cfg_* east 0 1}
  }
  adccal_top_narrow {
    {adc_data* south 0 1} {trim_* south 0 1}
    {dsp_data* north 0 1} {div_sync north 0 1}
    {ck_adc west 0 0.05} {ck_scan west 0 0.25} {rst_n west 0 0.25} {test_mode west 0 0.25}
    {scan_en west 0 0.25} {scan_in* west 0 0.25} {scan_out* west 0 0.25} {ref_* west 0 0.25}
    {cfg_* east 0 1}
  }
}
# A layout with a pin plan of its own finds it under its nickname.
set side_plan [expr { [dict exists $sides $level] ? $level : $design }]

# SETTINGS
foreach { variable key } { MAX_ROUTING_LAYER layer SCAN_CHAINS chains CORE_UTILIZATION_TARGET utilization \
  SCAN_FIRST_BIT first_bit } {
  if { [string trim $::env($variable)] ne [dict get $target $key] } {
    fail "setting $variable is $::env($variable), the target is [dict get $target $key]"
  }
}

# UTILIZATION
# A partition counts its cells over its core. The top counts its own cells and
# the buffer macros over the core outside the partition outlines.
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set cell_area 0.0
set spacer_area 0.0
set outline_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "CORE_WELLTAP" } {
    continue
  } elseif { [$master isBlock] && [info exists ::env(PARTITION_CELL)] && [$master getName] eq $::env(PARTITION_CELL) } {
    set outline_area [expr { $outline_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    if { [$master getType] eq "CORE_SPACER" } {
      set spacer_area [expr { $spacer_area + $area }]
    }
  }
}

# A metal-only change keeps every cell of the routed layout that it starts from,
# which is compared with it cell by cell at the end. Its figure is that of a filled
# layout with the clock tree and repair, so the placement target is not held to it.
set base_odb [expr { [info exists ::env(CHECK_BASE_ODB)] ? $::env(CHECK_BASE_ODB) : "" }]
if { $base_odb eq "" } {
  set utilization [expr { 100.0 * $cell_area / ($core_area - $outline_area) }]
  puts [format "utilization %.1f%% (target %s%%)" $utilization [dict get $target utilization]]
  if { abs($utilization - [dict get $target utilization]) > $tolerance } {
    fail [format "utilization %.1f%%, more than %.0f points from %s%%" $utilization $tolerance \
      [dict get $target utilization]]
  }
} else {
  set utilization [expr { 100.0 * ($cell_area - $spacer_area) / ($core_area - $outline_area) }]
  puts [format "utilization %.1f%% routed, without fill and decaps (target %s%%, held at placement)" \
    $utilization [dict get $target utilization]]
}

# ROUTING LAYERS
set top_layer [$tech findLayer [dict get $target layer]]
set supply_layer [dict get $target supply_layer]
foreach bterm [$block getBTerms] {
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $supply && [$layer getName] ne $supply_layer } {
        fail "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
      } elseif { !$supply && [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        fail "pin [$bterm getName] on [$layer getName], above [$top_layer getName]"
      }
    }
  }
}
foreach net { VDD VSS } {
  set supply_net [$block findNet $net]
  if { $supply_net eq "NULL" || [llength [$supply_net getBTerms]] == 0 } {
    fail "no supply pin for $net"
  }
}

# PIN SIDES AND ORDER
set die [$block getDieArea]
proc pin_place { bterm } {
  global die
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list [list south [expr { $y - [$die yMin] }]] [list north [expr { [$die yMax] - $y }]] \
    [list west [expr { $x - [$die xMin] }]] [list east [expr { [$die xMax] - $x }]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  set along [expr { $edge in {south north} \
    ? double($x - [$die xMin]) / [$die dx] : double($y - [$die yMin]) / [$die dy] }]
  return [list $edge $along [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
}

set buses {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate [dict get $sides $side_plan] {
    if { [string match [lindex $candidate 0] $name] } {
      set rule $candidate
      break
    }
  }
  if { $rule eq "" } {
    fail "pin $name has no side in the plan"
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  lassign [pin_place $bterm] edge along shape
  lassign $rule pattern side low high
  if { $edge ne $side } {
    fail "pin $name on the $edge edge, not $side"
  } elseif { $along < $low || $along > $high } {
    fail [format "pin %s at %.2f of the %s edge, outside %s to %s" $name $along $edge $low $high]
  }
  set direction [[$shape getTechLayer] getDirection]
  if { ($edge in {south north} && $direction ne "VERTICAL") || ($edge in {west east} && $direction ne "HORIZONTAL") } {
    fail "pin $name on the $edge edge is on [[$shape getTechLayer] getName], which runs [string tolower $direction]"
  }
  if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend buses $bus [list $bit $along]
  }
}

# Buses run in bit order, west to east or south to north. The narrow top's sample
# and DSP buses are held to it slice by slice further down.
foreach { bus bits } $buses {
  if { [dict exists $row_plan slices $bus] } {
    continue
  }
  set previous -1.0
  foreach bit [lsort -integer -index 0 $bits] {
    if { [lindex $bit 1] < $previous } {
      fail "$bus\[[lindex $bit 0]\] is out of bit order"
      break
    }
    set previous [lindex $bit 1]
  }
}

# MACROS, HALOS AND KEEP-OUTS
set macros {}
set keep_outs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set halo [$macro getHalo]
  if { $halo eq "NULL" } {
    fail "macro [$macro getName] has no halo"
    continue
  }
  set box [$macro getBBox]
  set keep_out [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
    [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  dict set keep_outs [$macro getName] $keep_out
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if { ![dict exists $keep_outs [$macro getName]] } {
      continue
    }
    lassign [dict get $keep_outs [$macro getName]] x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      fail "cell [$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}

# PLAIN CHANNELS
# Between a macro and the next macro or core edge to its east or north, a
# channel with almost no cells in it may be at most 12 um wide. In two rows the
# middle channel holds the crossing wires and the aligner, so the stretch from a
# south row block up to the north row is not held to that width.
proc cell_area_in { x0 y0 x1 y1 } {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set dx [expr { min([$box xMax], $x1) - max([$box xMin], $x0) }]
    set dy [expr { min([$box yMax], $y1) - max([$box yMin], $y0) }]
    if { $dx > 0 && $dy > 0 } {
      set area [expr { $area + double($dx) * $dy }]
    }
  }
  return $area
}

foreach macro $macros {
  set box [$macro getBBox]
  foreach direction { east north } {
    if { $direction eq "east" } {
      set limit [$core xMax]
      foreach other $macros {
        set other_box [$other getBBox]
        if { [$other_box xMin] >= [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
          set limit [expr { min($limit, [$other_box xMin]) }]
        }
      }
      set channel [list [$box xMax] [$box yMin] $limit [$box yMax]]
    } else {
      set limit [$core yMax]
      foreach other $macros {
        set other_box [$other getBBox]
        if { [$other_box yMin] >= [$box yMax] && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] } {
          set limit [expr { min($limit, [$other_box yMin]) }]
        }
      }
      set channel [list [$box xMin] [$box yMax] [$box xMax] $limit]
    }
    lassign $channel x0 y0 x1 y1
    set width [um [expr { $direction eq "east" ? $x1 - $x0 : $y1 - $y0 }]]
    if { $width <= 12.0 } {
      continue
    }
    if { $row_plan ne "" && $direction eq "north" && $y1 < [$core yMax] } {
      puts [format "channels: %.1f um from %s up to the north row, the middle channel" $width [$macro getName]]
      continue
    }
    set fill [expr { [cell_area_in $x0 $y0 $x1 $y1] / (double($x1 - $x0) * ($y1 - $y0)) }]
    if { $fill < 0.05 } {
      fail [format "plain channel %.1f um wide %s of %s" $width $direction [$macro getName]]
    }
  }
}

# MACRO ORIENTATION
# The buffer macros have their pins on the west edge of the master. The two
# columns of a group face each other across their pin channel, at most 12 um
# wide, so each macro's pin side looks at the pin side of its neighbour.
if { [info exists ::env(BUFFER_MACRO_CELL)] } {
  set rams {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] eq $::env(BUFFER_MACRO_CELL) } {
      lappend rams $macro
    }
  }
  foreach ram $rams {
    set facing_east [expr { [$ram getOrient] in {MY R180} }]
    set box [$ram getBBox]
    set partner ""
    foreach other $rams {
      set other_box [$other getBBox]
      if { $other eq $ram || [$other_box yMin] != [$box yMin] } {
        continue
      }
      set gap [expr { $facing_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax] }]
      if { $gap >= 0 && [um $gap] <= 12.0 } {
        set partner $other
      }
    }
    if { $partner eq "" } {
      fail "macro [$ram getName] ([$ram getOrient]) has no macro facing its pins within 12 um"
    } elseif { [expr { [$partner getOrient] in {MY R180} }] == $facing_east } {
      fail "macros [$ram getName] and [$partner getName] face the same way"
    }
  }
}

# TWO ROWS: PARTITIONS, MACROS, CHANNELS, LAYERS, PINS AND CROSSING TRACKS
# A range of figures, or one figure where they agree
proc rows_text { values } {
  if { [llength $values] == 0 } {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if { $high - $low < 0.0005 } {
    return [format "%.3f" $low]
  }
  return [format "%.3f to %.3f" $low $high]
}

# A setting without the comment's spacing
proc setting { name } {
  return [string trim $::env($name)]
}

if { $row_plan ne "" } {
  set rows [dict get $row_plan rows]
  set row_names {south north}
  # Places are snapped up to their grids, which adds less than half a micron to a
  # channel or gap.
  set snap_um 0.5
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) && [regexp {(\d+)$} [$inst getName] -> group] } {
      dict set partitions $group $inst
    }
  }

  # Partitions
  # Every partition stands in R0, so that its pins and straps are as signed off.
  # Each row shares one y, and the north row's partition of a column stands at the
  # x of the south row's.
  set row_text {}
  foreach row $rows row_name $row_names {
    set first ""
    set places {}
    foreach group $row {
      if { ![dict exists $partitions $group] } {
        fail "no partition of group $group in the $row_name row"
        continue
      }
      set inst [dict get $partitions $group]
      set box [$inst getBBox]
      if { [$inst getOrient] ne "R0" } {
        fail "partition [$inst getName] is [$inst getOrient], not R0"
      }
      if { $first eq "" } {
        set first $inst
      } elseif { [$box yMin] != [[$first getBBox] yMin] } {
        fail [format "partition %s out of the %s row: at y %.3f um, %s at y %.3f um" [$inst getName] $row_name \
          [um [$box yMin]] [$first getName] [um [[$first getBBox] yMin]]]
      }
      lappend places [format "%s %s (%.3f %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
    lappend row_text "$row_name row [join $places {, }]"
  }
  foreach south_group [lindex $rows 0] north_group [lindex $rows 1] {
    if { ![dict exists $partitions $south_group] || ![dict exists $partitions $north_group] } {
      continue
    }
    set south_box [[dict get $partitions $south_group] getBBox]
    set north_box [[dict get $partitions $north_group] getBBox]
    if { [$north_box xMin] != [$south_box xMin] } {
      fail [format "partition %s out of its column: at x %.3f um, %s at x %.3f um" \
        [[dict get $partitions $north_group] getName] [um [$north_box xMin]] \
        [[dict get $partitions $south_group] getName] [um [$south_box xMin]]]
    }
  }
  puts "partitions [dict size $partitions], [join $row_text {; }] um"

  # Buffer macros
  # A group's four macros stand west of its partition in two columns around their
  # pin channel, the west column mirrored, and the upper pair ends level with the
  # partition's north end.
  set rams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(BUFFER_MACRO_CELL) } {
      continue
    }
    if { ![regexp $::env(BUFFER_MACRO_INDEX) [$inst getName] -> group index] } {
      fail "macro [$inst getName] has no group and macro number"
      continue
    }
    dict set rams "$group $index" $inst
  }
  set macro_count 0
  set macro_widths {east {} west {} top {}}
  foreach group [concat {*}$rows] {
    if { ![dict exists $partitions $group] } {
      continue
    }
    set part_box [[dict get $partitions $group] getBBox]
    for { set index 0 } { $index < 4 } { incr index } {
      if { ![dict exists $rams "$group $index"] } {
        fail "no buffer macro $index of group $group"
        continue
      }
      set ram [dict get $rams "$group $index"]
      set box [$ram getBBox]
      incr macro_count
      set column [expr { $index % 2 == 0 ? "west" : "east" }]
      set orient [expr { $index % 2 == 0 ? "MY" : "R0" }]
      if { [$ram getOrient] ne $orient } {
        fail "macro [$ram getName] of group $group is [$ram getOrient], the $column column's macros are $orient"
      }
      set top [expr { [$part_box yMax] - (1 - $index / 2) * [$box dy] }]
      dict lappend macro_widths top [um [expr { abs([$box yMax] - $top) }]]
      if { abs([$box yMax] - $top) > 0.1 * $dbu } {
        fail [format "macro %s of group %d off its place level with the partition's north end: it ends at y\
          %.3f um, not %.3f um" [$ram getName] $group [um [$box yMax]] [um $top]]
      }
      set partner "$group [expr { $index + 1 }]"
      if { $column eq "east" } {
        set gap [um [expr { [$part_box xMin] - [$box xMax] }]]
        set planned [setting MACRO_PARTITION_GAP_UM]
        set between "its partition"
      } elseif { [dict exists $rams $partner] } {
        set gap [um [expr { [[[dict get $rams $partner] getBBox] xMin] - [$box xMax] }]]
        set planned [setting MACRO_PIN_CHANNEL_UM]
        set between "the east column across the pin channel"
      } else {
        continue
      }
      dict lappend macro_widths $column $gap
      if { $gap < $planned - 0.001 || $gap > $planned + $snap_um } {
        fail [format "macro %s of group %d off its column: %.3f um from %s, the setting is %s um" [$ram getName] \
          $group $gap $between $planned]
      }
    }
  }
  if { $macro_count > 0 } {
    puts [format "macros %d in their tiles, pin channels %s um (setting %s), gaps to the partitions %s um\
      (setting %s), tops %s um off their places level with the partitions' north ends" $macro_count \
      [rows_text [dict get $macro_widths west]] [setting MACRO_PIN_CHANNEL_UM] [rows_text [dict get $macro_widths east]] \
      [setting MACRO_PARTITION_GAP_UM] [rows_text [dict get $macro_widths top]]]
  }

  # Channels
  # The south channel under the south row, the middle channel between the rows, the
  # north channel over the north row and the east strip, against the settings. The
  # strip holds the decoder and is as wide as the utilization target needs, so only
  # its least width is set.
  set widths {south {} middle {} north {}}
  foreach south_group [lindex $rows 0] north_group [lindex $rows 1] column {0 1} {
    if { ![dict exists $partitions $south_group] || ![dict exists $partitions $north_group] } {
      continue
    }
    set south_box [[dict get $partitions $south_group] getBBox]
    set north_box [[dict get $partitions $north_group] getBBox]
    foreach { channel width } [list \
      south [um [expr { [$south_box yMin] - [$core yMin] }]] \
      middle [um [expr { [$north_box yMin] - [$south_box yMax] }]] \
      north [um [expr { [$core yMax] - [$north_box yMax] }]]] {
      dict lappend widths $channel $width
      set planned [setting [string toupper $channel]_CHANNEL_UM]
      if { $width < $planned - 0.001 || $width > $planned + $snap_um } {
        fail [format "%s channel %.3f um in column %d, the setting is %s um" $channel $width $column $planned]
      }
    }
  }
  set east_edge [$core xMin]
  foreach inst [concat [dict values $partitions] [dict values $rams]] {
    set east_edge [expr { max($east_edge, [[$inst getBBox] xMax]) }]
  }
  set strip [um [expr { [$core xMax] - $east_edge }]]
  if { $strip < [setting EAST_STRIP_UM] - 0.001 } {
    fail [format "east strip %.3f um, narrower than the setting of %s um" $strip [setting EAST_STRIP_UM]]
  }
  set margins [list [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]] \
    [um [expr { [$die xMax] - [$core xMax] }]] [um [expr { [$die yMax] - [$core yMax] }]]]
  foreach margin $margins side {west south east north} {
    if { abs($margin - [setting CORE_MARGIN_UM]) > 0.001 } {
      fail [format "core margin %.3f um on the %s side, the setting is %s um" $margin $side [setting CORE_MARGIN_UM]]
    }
  }
  set channel_text {}
  foreach channel {south middle north} {
    if { [llength [dict get $widths $channel]] > 0 } {
      lappend channel_text "$channel [rows_text [dict get $widths $channel]] um\
        (setting [setting [string toupper $channel]_CHANNEL_UM])"
    }
  }
  puts [format "channels %s, east strip %.3f um (at least %s), core margin %s um" [join $channel_text {, }] $strip \
    [setting EAST_STRIP_UM] [rows_text $margins]]

  # Layers
  # The top crosses a partition on M7 and a macro column on M5 to M7, so the
  # partition may use nothing above M6 and the macro nothing above M4.
  set m7_masters {}
  set layer_text {}
  foreach { cell key } [list $::env(PARTITION_CELL) partition_layer $::env(BUFFER_MACRO_CELL) macro_layer] {
    set master [[ord::get_db] findMaster $cell]
    set limit [$tech findLayer [dict get $row_plan $key]]
    if { $master eq "NULL" } {
      fail "no master $cell"
      continue
    }
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    set highest ""
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 } {
        continue
      }
      if { $highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel] } {
        set highest $layer
      }
    }
    if { $highest ne "" && [$highest getRoutingLevel] > [$limit getRoutingLevel] } {
      fail "master $cell has shapes on [$highest getName], above [$limit getName]"
    }
    if { $highest ne "" && [$highest getName] eq [dict get $row_plan crossing_layer] } {
      lappend m7_masters $master
    }
    lappend layer_text "$cell up to [expr { $highest eq "" ? "no layer" : [$highest getName] }]"
  }
  puts "layers: signal pins up to [$top_layer getName] (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]), supply pins\
    on $supply_layer, [join $layer_text {, }]"

  # Crossing spans
  # A column's span runs from its partitions' westmost to their eastmost sample or
  # corrected-data pin, with the margin that the straps keep on each side.
  set spans {}
  foreach south_group [lindex $rows 0] north_group [lindex $rows 1] {
    set low ""
    set high ""
    foreach group [list $south_group $north_group] {
      if { ![dict exists $partitions $group] } {
        continue
      }
      foreach iterm [[dict get $partitions $group] getITerms] {
        if { [regexp {^(adc_data|corr_data)\[} [[$iterm getMTerm] getName]] } {
          set box [$iterm getBBox]
          set low [expr { $low eq "" ? [$box xMin] : min($low, [$box xMin]) }]
          set high [expr { $high eq "" ? [$box xMax] : max($high, [$box xMax]) }]
        }
      }
    }
    if { $low eq "" } {
      fail "no sample or corrected-data pins in the column of groups $south_group and $north_group"
      lappend spans {0 0}
      continue
    }
    set margin [expr { round([setting CROSSING_MARGIN_UM] * $dbu) }]
    lappend spans [list [expr { $low - $margin }] [expr { $high + $margin }]]
  }

  # Pins
  # A group's bits stand over its own column: on M5 at the edge of its own row, on
  # M7 at the far edge.
  set crossing_layer [dict get $row_plan crossing_layer]
  set near_layer [dict get $row_plan near_layer]
  set pin_counts {}
  set crossing_pins {}
  set crossing_names {}
  set side_count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0 } {
      continue
    }
    incr side_count
    set name [$bterm getName]
    if { ![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] || ![dict exists $row_plan slices $bus] } {
      continue
    }
    lassign [dict get $row_plan slices $bus] size edge
    set group [expr { $bit / $size }]
    set near_row [lindex $rows [expr { $edge eq "south" ? 0 : 1 }]]
    set far_row [lindex $rows [expr { $edge eq "south" ? 1 : 0 }]]
    set crossing [expr { $group ni $near_row }]
    set column [lsearch [expr { $crossing ? $far_row : $near_row }] $group]
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set layer_planned [expr { $crossing ? $crossing_layer : $near_layer }]
    dict incr pin_counts "$bus $layer"
    if { $layer ne $layer_planned } {
      fail "pin $name of group $group on $layer, not $layer_planned"
    }
    set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    if { $column < 0 } {
      fail "pin $name of group $group, a group in neither row"
      continue
    }
    lassign [lindex $spans $column] low high
    if { $x < $low || $x > $high } {
      fail [format "pin %s of group %d at x %.3f um, outside column %d (x %.3f to %.3f um)" $name $group [um $x] \
        $column [um $low] [um $high]]
    }
    if { $layer eq $crossing_layer } {
      dict lappend crossing_pins $column [list $name $x]
      dict set crossing_names $name 1
    }
  }
  set count_text {}
  dict for { bus spec } [dict get $row_plan slices] {
    set layers {}
    foreach key [lsort [dict keys $pin_counts]] {
      if { [lindex $key 0] eq $bus } {
        lappend layers "[dict get $pin_counts $key] on [lindex $key 1]"
      }
    }
    lappend count_text "$bus [join $layers { and }]"
  }
  puts "pins $side_count held to the sides of the $side_plan pin plan, [join $count_text {, }], each bit held\
    to its group's column"

  # Bit order
  # Each group's slice runs west to east, as the partition's own pins do.
  set order_text {}
  dict for { bus spec } [dict get $row_plan slices] {
    set size [lindex $spec 0]
    set bits [expr { [dict exists $buses $bus] ? [lsort -integer -index 0 [dict get $buses $bus]] : {} }]
    set slice -1
    set slice_count 0
    set previous -1.0
    set broken -1
    foreach bit $bits {
      lassign $bit index along
      if { $index / $size != $slice } {
        set slice [expr { $index / $size }]
        set previous -1.0
        incr slice_count
      }
      if { $along < $previous && $broken != $slice } {
        fail "$bus\[$index\] is out of bit order in the slice of group $slice"
        set broken $slice
      }
      set previous $along
    }
    lappend order_text "$bus in $slice_count slices of $size bits"
  }
  puts "order [join $order_text {, }], each slice west to east"

  # Crossing tracks
  # A crossing wire holds its M7 track from the south channel to the north channel,
  # so any M7 shape along the column blocks a track: special wires of every net,
  # routing obstructions, the pins of other ports, and an instance whose master has
  # M7 shapes. A track is blocked when its centre lies within the spacing that the
  # shape's width asks for plus half a wire of the shape.
  set m7 [$tech findLayer $crossing_layer]
  set half_wire [expr { [$m7 getWidth] / 2 }]
  set blocked {}
  proc block_shape { x0 y0 x1 y1 } {
    global m7 half_wire blocked
    set keep_out [expr { [$m7 getSpacing [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]] + $half_wire }]
    lappend blocked [list [expr { $x0 - $keep_out }] [expr { $x1 + $keep_out }]]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
          if { $via eq "NULL" || $crossing_layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] } {
            continue
          }
        } elseif { [[$box getTechLayer] getName] ne $crossing_layer } {
          continue
        }
        block_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $crossing_layer } {
      block_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach bterm [$block getBTerms] {
    if { [dict exists $crossing_names [$bterm getName]] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq $crossing_layer } {
          block_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst getMaster] in $m7_masters } {
      set box [$inst getBBox]
      block_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  set tracks [[$block findTrackGrid $m7] getGridX]
  set least [dict get $row_plan crossing_tracks]
  foreach span $spans column {0 1} {
    lassign $span low high
    set total 0
    set free {}
    foreach track $tracks {
      if { $track < $low || $track > $high } {
        continue
      }
      incr total
      set open 1
      foreach interval $blocked {
        if { $track > [lindex $interval 0] && $track < [lindex $interval 1] } {
          set open 0
          break
        }
      }
      if { $open } {
        dict set free $track 1
      }
    }
    set pins [expr { [dict exists $crossing_pins $column] ? [dict get $crossing_pins $column] : {} }]
    set off_track 0
    foreach pin $pins {
      lassign $pin name x
      if { ![dict exists $free $x] && [incr off_track] <= 10 } {
        fail [format "pin %s on %s at x %.3f um, not on a free track of column %d" $name $crossing_layer [um $x] $column]
      }
    }
    if { $off_track > 10 } {
      fail "[expr { $off_track - 10 }] more crossing pins of column $column not on a free track"
    }
    puts [format "crossing column %d: %d free %s tracks of %d over x %.3f to %.3f um (at least %d), %d crossing pins" \
      $column [dict size $free] $crossing_layer $total [um $low] [um $high] $least [llength $pins]]
    if { [dict size $free] < $least } {
      fail [format "crossing column %d: fewer than %d free %s tracks, %d over x %.3f to %.3f um" $column $least \
        $crossing_layer [dict size $free] [um $low] [um $high]]
    }
    if { [llength $pins] > [dict size $free] } {
      fail "crossing column $column: [llength $pins] crossing pins for [dict size $free] free tracks"
    }
  }
}

# SCAN CHAINS
proc is_scan_flop { inst } {
  return [expr { [[$inst getMaster] findMTerm SI] ne "NULL" }]
}

# Scan inputs and ports reached from a net through buffers and inverters.
proc chain_loads { net depth } {
  set found {}
  if { $net eq "NULL" || $depth > 50 } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst] } {
      lappend found $iterm
    } elseif { [string match BUF* $master_name] || [string match INV* $master_name] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[chain_loads [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# True if the flop's D comes from the first stage's output, directly or through
# one buffer or inverter.
# The second stage takes the first stage's output, directly or through buffers
# and inverters.
proc second_stage_of { first flop } {
  set q_net [[$first findITerm QN] getNet]
  set net [[$flop findITerm D] getNet]
  while { $net ne $q_net } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if { $next eq "NULL" } {
      return 0
    }
    set net $next
  }
  return 1
}

set chain_count [dict get $target chains]
set first_bit [dict get $target first_bit]
set in_chain {}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bit [expr { $first_bit + $chain }]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out_name "scan_out\[$bit\]"
  if { $scan_in eq "NULL" } {
    fail "no port scan_in\[$bit\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set previous ""
  set ended 0
  while { !$ended } {
    set flops {}
    set ports {}
    foreach load [chain_loads $net 0] {
      if { [string match *dbBTerm* $load] } {
        if { [string match scan_out* [$load getName]] } {
          lappend ports [$load getName]
        }
      } else {
        lappend flops [$load getInst]
      }
    }
    if { [llength $flops] == 1 && [llength $ports] == 0 } {
      set flop [lindex $flops 0]
      if { [dict exists $in_chain [$flop getName]] } {
        fail "chain $bit runs into [$flop getName] a second time"
        break
      }
      dict set in_chain [$flop getName] $bit
      if { $previous ne "" && [string match $::env(SYNC_FIRST_STAGE) [$previous getName]] } {
        if { ![second_stage_of $previous $flop] } {
          fail "chain $bit leaves the synchronizer stage [$previous getName] for another flop"
        }
      }
      set previous $flop
      set net [[$flop findITerm QN] getNet]
      incr length
    } elseif { [llength $flops] == 0 && $ports eq [list $scan_out_name] } {
      set ended 1
    } else {
      fail "chain $bit breaks after $length flops ([llength $flops] scan inputs, ports: $ports)"
      break
    }
  }
  if { $ended && $previous ne "" && [string match $::env(SYNC_FIRST_STAGE) [$previous getName]] } {
    fail "chain $bit ends on the synchronizer stage [$previous getName]"
  }
  lappend lengths $length
  puts "chain $bit: $length flops"
}
set flop_count 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr flop_count
    if { ![dict exists $in_chain [$inst getName]] } {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
}
if { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 } {
  fail "chain lengths differ by more than 2 ($lengths)"
}

# Place of each scan flop in its chain, from 1 at the scan input, as the chain is
# traced above but without its checks
proc chain_places { block } {
  global chain_count first_bit
  set places {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set bit [expr { $first_bit + $chain }]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    if { $scan_in eq "NULL" } {
      continue
    }
    set net [$scan_in getNet]
    set place 0
    while { 1 } {
      set flops {}
      foreach load [chain_loads $net 0] {
        if { ![string match *dbBTerm* $load] } {
          lappend flops [$load getInst]
        }
      }
      if { [llength $flops] != 1 || [dict exists $places [[lindex $flops 0] getName]] } {
        break
      }
      set flop [lindex $flops 0]
      incr place
      dict set places [$flop getName] [list $bit $place]
      set net [[$flop findITerm QN] getNet]
    }
  }
  return $places
}

# SPARE CELLS
# Levels of release 2.0 and the derivatives built on them only. Counts of groups
# and flops lie within a range, and the coarse grid of regions (columns by rows over
# the core) has a group in each. The narrow top's grid of 2 by 4 gives regions of
# the 2.0 top's size.
# The partition's placed cells, spares included, keep to its area budget in um2.
set spare_targets {
  adccal_part_1250 { groups {8 12} flops {8 12} regions {2 3} cell_area 1978 }
  adccal_top_1250 { groups {25 36} flops {50 72} regions {4 2} }
  adccal_top_narrow { groups {25 36} flops {50 72} regions {2 4} }
}
set group_contents { TIELO 1 NAND2 1 NOR2 1 AND2 1 OR2 1 XOR2 1 INV 2 BUF 1 AO22 1 }

# Gate or input port at the root of a clock net, through buffers and inverters
proc clock_source { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 50 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      return [$driver getName]
    } elseif { ![regexp {^(BUF|INV)} $master_name] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc tied_low { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Spares that a metal-only change uses, one instance a line. Each must be a spare
# cell of the layout, named once, and rewired, and every other spare must still be
# tied off with its output open.
set spares_used_file [expr { [info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : "" }]
set listed [expr { $spares_used_file ne "" }]
set used {}
if { $listed } {
  if { ![file readable $spares_used_file] } {
    fail "no list of used spares $spares_used_file"
  } else {
    set handle [open $spares_used_file]
    foreach line [split [read $handle] "\n"] {
      set name [string trim $line]
      if { $name ne "" && ![string match #* $name] } {
        dict incr used $name
      }
    }
    close $handle
  }
}
set not_listed [expr { $listed ? " and is not marked used" : "" }]

proc output_loads { inst } {
  set loads 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    incr loads [llength [[$iterm getNet] getBTerms]]
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [[$iterm getNet] getName]
    }
  }
  return "open"
}

set spare_summary ""
if { [dict exists $spare_targets $level] } {
  set spare_target [dict get $spare_targets $level]
  set groups {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
      dict lappend groups $group $inst
      set master [$inst getMaster]
      set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }

  dict for { name count } $used {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      fail "used spare $name is not in the layout"
      continue
    } elseif { ![regexp {^spare_\d+_} $name] || [string match TIELO* [[$inst getMaster] getName]] } {
      fail "$name is marked used but is no spare cell"
    }
    if { $count > 1 } {
      fail "spare $name is marked used $count times"
    }
  }
  if { $listed } {
    set places_now [chain_places $block]
  }

  set spare_flops 0
  set sources {}
  lassign [dict get $spare_target regions] columns rows
  set region_counts [lrepeat [expr { $columns * $rows }] 0]
  set held {}
  set taken {}
  set used_lines {}
  dict for { group members } $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr { $x + double([$box xMin] + [$box xMax]) / 2 / [llength $members] }]
      set y [expr { $y + double([$box yMin] + [$box yMax]) / 2 / [llength $members] }]
    }
    set column [expr { min($columns - 1, max(0, int(($x - [$core xMin]) * $columns / [$core dx]))) }]
    set row [expr { min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / [$core dy]))) }]
    set region [expr { $row * $columns + $column }]
    lset region_counts $region [expr { [lindex $region_counts $region] + 1 }]

    set contents {}
    foreach inst $members {
      set name [$inst getName]
      set master_name [[$inst getMaster] getName]
      set is_used [dict exists $used $name]
      set where "in region column $column row $row"
      if { [is_scan_flop $inst] } {
        incr spare_flops
        dict incr held "$region flop"
        if { $is_used } {
          dict incr taken "$region flop" [dict get $used $name]
        }
        # Only a tree still to be built is stopped by dont_touch.
        if { $base_odb eq "" && [$inst isDoNotTouch] } {
          fail "spare flop $name is dont_touch, which stops the tree builder"
        }
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if { $is_used } {
          if { [tied_low [$inst findITerm D]] } {
            fail "spare flop $name is marked used but has D tied low"
          }
          set place [expr { [dict exists $places_now $name] ? "chain [join [dict get $places_now $name] " flop "]" : "in no chain" }]
          set d_net [[$inst findITerm D] getNet]
          lappend used_lines "spare used $name $master_name $where: D [expr { $d_net eq "NULL" ? "open" : [$d_net getName] }],\
            $place, clock [expr { $source eq "" ? "none" : $source }]"
        } elseif { ![tied_low [$inst findITerm D]] } {
          fail "spare flop $name has D not tied low$not_listed"
        }
        if { $source eq "" } {
          fail "spare flop $name is not clocked from a clock gate or clock port"
        } else {
          dict incr sources $source
        }
        if { ![dict exists $in_chain $name] } {
          fail "spare flop $name is in no scan chain"
        }
        continue
      }
      regexp {^([A-Z]+[0-9]*)x} $master_name -> function
      dict incr contents $function
      if { $function eq "TIELO" } {
        if { ![$inst isDoNotTouch] } {
          fail "spare cell $name is not dont_touch"
        }
        continue
      }
      dict incr held "$region $function"
      if { $is_used } {
        dict incr taken "$region $function" [dict get $used $name]
        set rewired 0
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && ![tied_low $iterm] } {
            set rewired 1
          }
        }
        if { !$rewired } {
          fail "spare cell $name is marked used but has every input tied low"
        }
        if { [output_loads $inst] == 0 } {
          fail "spare cell $name is marked used but drives nothing"
        }
        lappend used_lines "spare used $name $master_name $where: output [output_net $inst]"
        continue
      }
      if { ![$inst isDoNotTouch] } {
        fail "spare cell $name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && ![tied_low $iterm] } {
          fail "spare cell $name has input [[$iterm getMTerm] getName] not tied low$not_listed"
        }
      }
      if { $listed && [output_loads $inst] > 0 } {
        fail "spare cell $name drives [output_net $inst]$not_listed"
      }
    }
    dict for { function count } $group_contents {
      if { ![dict exists $contents $function] || [dict get $contents $function] != $count } {
        fail "spare group $group does not hold $count $function"
      }
    }
  }

  foreach { name count } [list groups [dict size $groups] flops $spare_flops] {
    lassign [dict get $spare_target $name] low high
    if { $count < $low || $count > $high } {
      fail "$count spare $name, outside $low to $high"
    }
  }
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      if { [lindex $region_counts [expr { $row * $columns + $column }]] == 0 } {
        fail "no spare group in region column $column row $row of the $columns by $rows grid"
      }
    }
  }
  puts [format "spares %d groups, %d flops, %.1f um2" [dict size $groups] $spare_flops $spare_area]
  puts "spare groups by region, $columns by $rows from the south-west, row by row: $region_counts"
  puts "spare flops by clock source: $sources"

  # FREE SPARES BY REGION
  # The tie cells are not counted. A region cannot give more cells of a type than
  # it holds.
  set free_counts {}
  set held_total 0
  set taken_total 0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set region [expr { $row * $columns + $column }]
      set region_held 0
      set region_taken 0
      set by_type {}
      foreach function [concat [lsort [dict keys [dict remove $group_contents TIELO]]] flop] {
        set have [expr { [dict exists $held "$region $function"] ? [dict get $held "$region $function"] : 0 }]
        set gone [expr { [dict exists $taken "$region $function"] ? [dict get $taken "$region $function"] : 0 }]
        if { $gone > $have } {
          fail "region column $column row $row: $gone $function spares marked used, it holds $have"
        }
        incr region_held $have
        incr region_taken $gone
        lappend by_type "$function [expr { $have - $gone }]"
      }
      lappend free_counts [expr { $region_held - $region_taken }]
      incr held_total $region_held
      incr taken_total $region_taken
      puts "spare cells in region column $column row $row: $region_held held, $region_taken used,\
        [expr { $region_held - $region_taken }] free ([join $by_type {, }])"
    }
  }
  puts "spare cells free by region, $columns by $rows from the south-west, row by row: $free_counts"
  foreach line $used_lines {
    puts $line
  }
  set spare_summary ", [dict size $groups] spare groups"
  if { $listed } {
    puts "spare cells used $taken_total of $held_total, [expr { $held_total - $taken_total }] free"
    append spare_summary ", $taken_total spare cells used, [expr { $held_total - $taken_total }] free"
  }

  if { [dict exists $spare_target cell_area] } {
    set budget [dict get $spare_target cell_area]
    puts [format "utilization %.1f um2 of placed cells (budget %s um2)" $cell_area $budget]
    if { $cell_area > $budget } {
      fail [format "placed cells %.1f um2, over the budget of %s um2" $cell_area $budget]
    }
  }
}

# BASE OF A METAL-ONLY CHANGE
# Every cell, filler included, keeps the master, place and orientation that it has
# in the base, and every scan flop its place in its chain. The layout is listed,
# then the base is read in its place.
if { $base_odb ne "" } {
  # A DEF keeps fixed cells fixed, but not how firmly.
  proc placement { inst } {
    return [expr { [$inst isFixed] ? "fixed" : [string tolower [$inst getPlacementStatus]] }]
  }

  set cells_now {}
  foreach inst [$block getInsts] {
    dict set cells_now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [placement $inst]]
  }
  set places_now [chain_places $block]
  ord::clear
  read_db $base_odb
  set block [ord::get_db_block]

  # Each kind of change is listed up to ten times.
  set changes {added 0 removed 0 moved 0 changed 0 turned 0 status 0 chain 0}
  proc change { kind message } {
    global changes
    dict incr changes $kind
    if { [dict get $changes $kind] <= 10 } {
      fail $message
    }
  }
  set base_count 0
  foreach inst [$block getInsts] {
    incr base_count
    set name [$inst getName]
    if { ![dict exists $cells_now $name] } {
      change removed "cell $name of the base is removed"
      continue
    }
    lassign [dict get $cells_now $name] master x y orient status
    lassign [$inst getLocation] base_x base_y
    if { $master ne [[$inst getMaster] getName] } {
      change changed "cell $name changed from [[$inst getMaster] getName] to $master"
    }
    if { $x != $base_x || $y != $base_y } {
      change moved [format "cell %s moved from (%.3f %.3f) to (%.3f %.3f) um" $name [um $base_x] [um $base_y] \
        [um $x] [um $y]]
    }
    if { $orient ne [$inst getOrient] } {
      change turned "cell $name turned from [$inst getOrient] to $orient"
    }
    if { $status ne [placement $inst] } {
      change status "cell $name is $status, [placement $inst] in the base"
    }
    dict unset cells_now $name
  }
  foreach name [dict keys $cells_now] {
    change added "cell $name is not in the base"
  }
  set base_places [chain_places $block]
  dict for { name place } $base_places {
    set now [expr { [dict exists $places_now $name] ? [dict get $places_now $name] : "none" }]
    if { $now ne $place } {
      change chain "scan flop $name at chain [join $place { flop }] in the base, now [expr { $now eq "none" \
        ? "in no chain" : "at chain [join $now { flop }]" }]"
    }
  }
  set kinds {added "cells added" removed "cells removed" moved "cells moved" changed "cells changed"
    turned "cells turned" status "cells with another placement status" chain "scan flops at another chain place"}
  dict for { kind count } $changes {
    if { $count > 10 } {
      fail "[expr { $count - 10 }] more [dict get $kinds $kind]"
    }
  }
  puts "placement against $base_odb: $base_count cells in the base, [dict get $changes added] added,\
    [dict get $changes removed] removed, [dict get $changes moved] moved, [dict get $changes changed] changed,\
    [dict get $changes turned] turned"
  puts "chains against the base: [dict size $base_places] scan flops in the base,\
    [dict get $changes chain] of them at another place"
  append spare_summary ", every cell and chain place as in the base"
}

if { $failures > 0 } {
  puts "check_floorplan $level: FAILED, $failures faults"
  exit 1
}
puts "check_floorplan $level: passed ($flop_count scan flops in $chain_count chains$spare_summary)"
