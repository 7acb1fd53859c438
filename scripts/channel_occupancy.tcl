read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# REGIONS
# Bands south of, beside and north of the partitions, and in the middle band the gaps
# between successive macro columns and partitions, each split above and below the
# macros where a macro column stands.
set blocks {}
set part_y0 ""
set part_y1 ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set kind [expr { [$master getName] eq $::env(PARTITION_CELL) ? "partition" : "macro" }]
  lappend blocks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $kind]
  if { $kind eq "partition" } {
    set part_y0 [$box yMin]
    set part_y1 [$box yMax]
  }
}
if { $part_y0 eq "" } {
  error "no partition in $::env(CHECK_ODB)"
}

set columns {}
foreach entry [lsort -integer -index 0 $blocks] {
  lassign $entry x0 x1 y0 y1 kind
  set last [lindex $columns end]
  if { $last ne "" && [lindex $last 0] == $x0 && [lindex $last 1] == $x1 } {
    set columns [lreplace $columns end end [list $x0 $x1 [expr { min([lindex $last 2], $y0) }] \
      [expr { max([lindex $last 3], $y1) }] $kind]]
  } else {
    lappend columns [list $x0 $x1 $y0 $y1 $kind]
  }
}

set regions {}
lappend regions [list south [$core xMin] [$core xMax] [$core yMin] $part_y0]
lappend regions [list north [$core xMin] [$core xMax] $part_y1 [$core yMax]]
set x [$core xMin]
set index 0
foreach column $columns {
  lassign $column x0 x1 y0 y1 kind
  if { $x0 > $x } {
    lappend regions [list "gap$index" $x $x0 $part_y0 $part_y1]
  }
  if { $kind eq "macro" && $y0 > $part_y0 } {
    lappend regions [list "under_macros$index" $x0 $x1 $part_y0 $y0]
  }
  if { $kind eq "macro" && $y1 < $part_y1 } {
    lappend regions [list "over_macros$index" $x0 $x1 $y1 $part_y1]
  }
  set x $x1
  incr index
}
if { [$core xMax] > $x } {
  lappend regions [list east_strip $x [$core xMax] $part_y0 $part_y1]
}

# CELLS
proc overlap { a0 a1 b0 b1 } {
  return [expr { max(0, min($a1, $b1) - max($a0, $b0)) }]
}

foreach region $regions {
  set name [lindex $region 0]
  set cells($name) 0.0
  set count($name) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  foreach region $regions {
    lassign $region name x0 x1 y0 y1
    set shared [expr { [um [overlap [$box xMin] [$box xMax] $x0 $x1]] * [um [overlap [$box yMin] [$box yMax] $y0 $y1]] }]
    if { $shared > 0 } {
      set cells($name) [expr { $cells($name) + $shared }]
      incr count($name)
    }
  }
}

# WIRES
# Routed length on each layer against the tracks that cross the region.
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0 } {
    lappend layers [$layer getName]
    foreach region $regions {
      set used([lindex $region 0],[$layer getName]) 0.0
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set routed 1
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    foreach region $regions {
      lassign $region name x0 x1 y0 y1
      set dx [overlap [$shape xMin] [$shape xMax] $x0 $x1]
      set dy [overlap [$shape yMin] [$shape yMax] $y0 $y1]
      if { $dx > 0 && $dy > 0 } {
        set used($name,$layer) [expr { $used($name,$layer) + max($dx, $dy) }]
      }
    }
  }
}

puts [format "%-16s %8s %8s %8s %8s %9s %9s %6s %s" region x0 x1 y0 y1 area_um2 cells_um2 cells% "wire use by layer, % of tracks"]
foreach region $regions {
  lassign $region name x0 x1 y0 y1
  set area [expr { [um [expr { $x1 - $x0 }]] * [um [expr { $y1 - $y0 }]] }]
  set wires {}
  if { $routed } {
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set pitch [$tech_layer getPitch]
      if { $pitch <= 0 } {
        continue
      }
      if { [$tech_layer getDirection] eq "HORIZONTAL" } {
        set capacity [expr { double($y1 - $y0) / $pitch * ($x1 - $x0) }]
      } else {
        set capacity [expr { double($x1 - $x0) / $pitch * ($y1 - $y0) }]
      }
      if { $capacity > 0 } {
        lappend wires [format "%s %.0f" $layer [expr { 100.0 * $used($name,$layer) / $capacity }]]
      }
    }
  }
  puts [format "%-16s %8.2f %8.2f %8.2f %8.2f %9.1f %9.1f %6.1f %s" $name [um $x0] [um $x1] [um $y0] [um $y1] \
    $area $cells($name) [expr { $area > 0 ? 100.0 * $cells($name) / $area : 0 }] [join $wires ", "]]
}
