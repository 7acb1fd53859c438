# Port names of a bus, lowest bit first.
proc bus_bits { bus } {
  set bits {}
  foreach port [get_ports -quiet "${bus}\[*\]"] {
    set name [get_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 920 "No bits of the bus $bus."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Port names that match the patterns, in pattern order, each pattern's bits in
# bit order.
proc port_group { patterns } {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports -quiet $pattern] {
      lappend matches [get_name $port]
    }
    if { [llength $matches] == 0 } {
      utl::error FLW 921 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# Spreads the pins evenly along an edge from one coordinate to another, in list
# order. The list runs west to east on the south and north edges and south to
# north on the west and east edges. Coordinates are in microns from the die's
# origin.
proc place_pin_row { names edge layer from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x0 [expr { double([$die xMin]) / $dbu }]
  set die_y0 [expr { double([$die yMin]) / $dbu }]
  set die_x1 [expr { double([$die xMax]) / $dbu }]
  set die_y1 [expr { double([$die yMax]) / $dbu }]
  set count [llength $names]
  set step [expr { ($to - $from) / double($count) }]
  set position [expr { $from + $step / 2 }]
  foreach name $names {
    switch $edge {
      south { set location [list $position $die_y0] }
      north { set location [list $position $die_y1] }
      west { set location [list $die_x0 $position] }
      east { set location [list $die_x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc die_width { } {
  set block [ord::get_db_block]
  return [expr { double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] }]
}

proc die_height { } {
  set block [ord::get_db_block]
  return [expr { double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron] }]
}

proc check_pins_placed { } {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER} } {
      lappend open [$bterm getName]
    }
  }
  if { [llength $open] > 0 } {
    utl::error FLW 922 "Ports without a pin: [join [lrange $open 0 19] {, }]"
  }
}

# The partition instance and the centre x of the partition pin that a port
# reaches, through buffers if the netlist put any between them.
proc partition_pin { port } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { $master_name eq $::env(PARTITION_CELL) } {
        set box [$iterm getBBox]
        return [list [$inst getName] [expr { double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron] }]]
      }
      if { [regexp {^(BUF|INV)} $master_name] } {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if { $next ne "NULL" && ![dict exists $seen $next] && [[$other getMTerm] getSigType] eq "SIGNAL" } {
            lappend nets $next
          }
        }
      }
    }
  }
  utl::error FLW 960 "$port reaches no partition pin."
}

proc partition_pin_x { port } {
  return [lindex [partition_pin $port] 1]
}
