# The trunk runs east along the south channel and splits twice, at the middle of
# the row and at the middle of each pair of partitions, so that each partition
# pin is the same wire and the same number of buffers away from the mux.
set trunk_y [expr { $::env(CORE_MARGIN_UM) + $::env(SOUTH_CHANNEL_UM) / 2 }]
set pin_x {}
set pin_names {}
foreach entry $partition_pins {
  lappend pin_x [lindex $entry 0]
  lappend pin_names [lindex $entry 1]
}
set west_pair_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2 }]
set east_pair_x [expr { ([lindex $pin_x 2] + [lindex $pin_x 3]) / 2 }]
set middle_x [expr { ($west_pair_x + $east_pair_x) / 2 }]

trunk_buffer clock_pair_west [list $west_pair_x $trunk_y] -load_pins [lrange $pin_names 0 1]
trunk_buffer clock_pair_east [list $east_pair_x $trunk_y] -load_pins [lrange $pin_names 2 3]

# The top's own clock gates and the registers at the root each get a branch from
# the middle of the trunk. After the tree is built, each branch is delayed to the
# partitions' register arrival.
trunk_buffer clock_gates [list $middle_x [expr { $trunk_y + 1.0 }]] -load_pins $gate_pins
trunk_buffer clock_registers [list $middle_x [expr { $trunk_y + 1.5 }]] -load_pins $register_pins

# Each buffer put on the root net goes in right ahead of the loads, so the
# trunk is laid from the mux outwards.
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr { double($mux_x) / $dbu }]
trunk_buffer clock_root [list [expr { $mux_x + 2.0 }] $trunk_y] -net [$root getName]
trunk_buffer clock_west [list [expr { ($mux_x + $middle_x) / 2 }] $trunk_y] -net [$root getName]
trunk_buffer clock_middle [list $middle_x $trunk_y] -net [$root getName]
