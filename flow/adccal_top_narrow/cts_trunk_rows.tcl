# The trunk runs east along the south channel to group 1's macro pin channel and
# up that channel to a tap midway between the two rows' branches. One branch
# goes down to the south channel and one up to the middle channel, each to a
# buffer halfway between its row's two partition clock pins, so that every
# partition pin is the same wire and the same number of buffers from the mux.
set trunk_y [expr { $::env(CORE_MARGIN_UM) + $::env(SOUTH_CHANNEL_UM) / 2 }]
set rows {}
set pin_names {}
foreach entry $partition_pins {
  lassign $entry x name
  lappend pin_names $name
  set inst [$block findInst [lindex [split $name /] 0]]
  dict lappend rows [[$inst getBBox] yMin] [list $x $name]
}
if { [dict size $rows] != 2 } {
  utl::error FLW 982 "The partition clock pins lie in [dict size $rows] rows, not 2."
}
lassign [lsort -integer [dict keys $rows]] south_edge north_edge
set south_pins [dict get $rows $south_edge]
set north_pins [dict get $rows $north_edge]
set pin_drop [expr { double($south_edge) / $dbu - $trunk_y }]
set north_y [expr { double($north_edge) / $dbu - $pin_drop }]

# Group 1's macro pin channel, between its mirrored and its plain macro columns
set channel_west 0
set channel_east 1e12
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BUFFER_MACRO_CELL)
       || ![regexp $::env(BUFFER_MACRO_INDEX) [$inst getName] -> group index] || $group != 1 } {
    continue
  }
  if { [$inst getOrient] eq "MY" } {
    set channel_west [expr { max($channel_west, [[$inst getBBox] xMax]) }]
  } else {
    set channel_east [expr { min($channel_east, [[$inst getBBox] xMin]) }]
  }
}
set tap_x [expr { double($channel_west + $channel_east) / 2 / $dbu }]
set tap_y [expr { ($trunk_y + $north_y) / 2 }]

proc pair_middle { pins } {
  set total 0.0
  set names {}
  foreach entry $pins {
    set total [expr { $total + [lindex $entry 0] }]
    lappend names [lindex $entry 1]
  }
  return [list [expr { $total / [llength $pins] }] $names]
}
lassign [pair_middle $south_pins] south_x south_names
lassign [pair_middle $north_pins] north_x north_names
set south_pair [trunk_buffer clock_pair_south [list $south_x $trunk_y] -load_pins $south_names]
set north_pair [trunk_buffer clock_pair_north [list $north_x $north_y] -load_pins $north_names]
trunk_buffer clock_middle_tap [list $tap_x $tap_y] \
  -load_pins [list [$south_pair getName]/A [$north_pair getName]/A]

# The top's own clock gates and the registers at the root each get a branch from
# the trunk where it turns north. After the tree is built, each branch is delayed
# to the partitions' register arrival.
trunk_buffer clock_gates [list $tap_x [expr { $trunk_y + 1.0 }]] -load_pins $gate_pins
trunk_buffer clock_registers [list $tap_x [expr { $trunk_y + 1.5 }]] -load_pins $register_pins

# Each buffer put on the root net goes in right ahead of the loads, so the
# trunk is laid from the mux outwards.
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr { double($mux_x) / $dbu }]
trunk_buffer clock_root [list [expr { $mux_x + 2.0 }] $trunk_y] -net [$root getName]
trunk_buffer clock_west [list [expr { ($mux_x + $tap_x) / 2 }] $trunk_y] -net [$root getName]
trunk_buffer clock_middle [list $tap_x $trunk_y] -net [$root getName]
utl::info FLW 983 [format "Trunk tap at %.3f %.3f um, row branches at %.3f and %.3f um." \
  $tap_x $tap_y $trunk_y $north_y]
