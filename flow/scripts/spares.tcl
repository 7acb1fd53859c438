source $::env(LAYOUT_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
# The flops are the scan twin of the plain x1 flop, as most swapped registers are.
set logic_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set flops_per_group $::env(SPARE_FLOPS)

proc setting { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return $::env($name)
  }
  return $default
}

# PLACED CELLS
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && [$inst isPlaced] } {
    lassign [inst_center $inst] x y
    lappend cells [list $x $y $inst]
  }
}

proc nearest { points x y } {
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# GRID
# A group goes in every bin of the grid that holds standard cells, at the cell
# nearest the bin's centre, so that none lands on a macro or partition.
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set bin_width [expr { double([$core dx]) / $columns }]
set bin_height [expr { double([$core dy]) / $rows }]
set bins {}
foreach cell $cells {
  lassign $cell x y
  set column [expr { min($columns - 1, int(($x - [$core xMin]) / $bin_width)) }]
  set row [expr { min($rows - 1, int(($y - [$core yMin]) / $bin_height)) }]
  dict lappend bins "$column $row" $cell
}
set anchors {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    if { ![dict exists $bins "$column $row"] } {
      continue
    }
    set x [expr { [$core xMin] + ($column + 0.5) * $bin_width }]
    set y [expr { [$core yMin] + ($row + 0.5) * $bin_height }]
    lappend anchors [lrange [nearest [dict get $bins "$column $row"] $x $y] 0 1]
  }
}
set grid_groups [llength $anchors]

# DENSE AREAS
# The cells of each named block are cut at the median of their longer side into
# equal parts, and each part gets a group at its cell nearest its centroid.
proc split_cells { points parts } {
  if { $parts <= 1 || [llength $points] < 2 } {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set low_parts [expr { $parts / 2 }]
  set cut [expr { [llength $sorted] * $low_parts / $parts }]
  return [concat [split_cells [lrange $sorted 0 [expr { $cut - 1 }]] $low_parts] \
    [split_cells [lrange $sorted $cut end] [expr { $parts - $low_parts }]]]
}

set dense_groups [setting SPARE_DENSE_GROUPS 0]
foreach pattern [setting SPARE_DENSE_CELLS ""] {
  set members {}
  foreach cell $cells {
    if { [string match $pattern [[lindex $cell 2] getName]] } {
      lappend members $cell
    }
  }
  if { [llength $members] < $dense_groups } {
    utl::error FLW 985 "Only [llength $members] cells match $pattern for $dense_groups spare groups."
  }
  foreach part [split_cells $members $dense_groups] {
    set x [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part] }]
    lappend anchors [lrange [nearest $part $x $y] 0 1]
  }
}

# CLOCK DOMAINS
# Each entry names a clock gate and the registers around which a spare flop takes
# that gate's clock. A flop takes the domain of the nearest such register. The
# first entry that matches a register wins.
set domain_registers {}
set domain_nets {}
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL" } {
    lappend registers $inst
  }
}
foreach entry $::env(SPARE_CLOCK_DOMAINS) {
  lassign [split $entry =] gate_name patterns
  set gate [$block findInst $gate_name]
  if { $gate eq "NULL" } {
    utl::error FLW 986 "No clock gate $gate_name for spare flops."
  }
  set net [[$gate findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 987 "The clock gate $gate_name drives no net."
  }
  dict set domain_nets $gate_name $net
  foreach register $registers {
    set name [$register getName]
    if { [dict exists $domain_registers $name] } {
      continue
    }
    foreach pattern [split $patterns ,] {
      if { [string match $pattern $name] } {
        lassign [inst_center $register] x y
        dict set domain_registers $name [list $x $y $gate_name]
        break
      }
    }
  }
}
if { [dict size $domain_registers] == 0 } {
  utl::error FLW 988 "No register matches the spare clock domains."
}
set domain_points [dict values $domain_registers]

# Scan enable of the nearest scan flop, which the enable tree collects again
set scan_flop_points {}
foreach flop [scan_flops $block] {
  lassign [inst_center $flop] x y
  lappend scan_flop_points [list $x $y $flop]
}

# GROUPS
# Logic is tied low with its outputs open and kept from repair. Flops stay free
# for the tree builder, with D tied low and the scan pins left to the stitching.
proc add_cell { block master name } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return $inst
}

# A group is laid in rows at most 2.16 um wide around its anchor, which fits the
# narrowest strips of the top, and detailed placement legalizes it.
proc lay_block { core insts x y } {
  set row_width 2160
  set height [[[lindex $insts 0] getMaster] getHeight]
  set rows 1
  set width 0
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if { $width > 0 && $width + $cell_width > $row_width } {
      incr rows
      set width 0
    }
    incr width $cell_width
  }
  set left [expr { max([$core xMin], min([$core xMax] - $row_width, $x - $row_width / 2)) }]
  set bottom [expr { max([$core yMin], min([$core yMax] - $rows * $height, $y - $rows * $height / 2)) }]
  set width 0
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if { $width > 0 && $width + $cell_width > $row_width } {
      incr bottom $height
      set width 0
    }
    $inst setLocation [expr { $left + $width }] $bottom
    incr width $cell_width
  }
}

set spare_area 0.0
set domain_counts {}
set index 0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set group "spare_$index"
  set tie [add_cell $block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_low]
  [$tie findITerm L] connect $tie_net
  set logic [list $tie]
  foreach { role cell } $logic_cells {
    set inst [add_cell $block [$db findMaster $cell] ${group}_$role]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    lappend logic $inst
  }

  set domain [lindex [nearest $domain_points $anchor_x $anchor_y] 2]
  dict incr domain_counts $domain $flops_per_group
  set neighbour [lindex [nearest $scan_flop_points $anchor_x $anchor_y] 2]
  set flops {}
  for { set bit 0 } { $bit < $flops_per_group } { incr bit } {
    set flop [add_cell $block $flop_master ${group}_flop$bit]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect [dict get $domain_nets $domain]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend flops $flop
  }
  lay_block $core [concat $flops $logic] $anchor_x $anchor_y

  # A net or cell that is kept from repair takes no new connection, so the logic
  # is marked once every pin is on.
  foreach inst $logic {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  foreach inst [concat $logic $flops] {
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  incr index
}
global_connect
utl::info FLW 989 [format "Spares: %d groups (%d on the grid, %d in dense areas), %.1f um2, flops by clock gate: %s" \
  $index $grid_groups [expr { $index - $grid_groups }] $spare_area $domain_counts]

source $::env(LAYOUT_DIR)/scripts/scan_stitch.tcl
