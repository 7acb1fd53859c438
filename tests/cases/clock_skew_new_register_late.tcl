# The wire from each new register's leaf buffer to its clock pin is set to 80 ps, as if
# the register hung on a far leaf net, which puts it past the latest ck_div4 register.
foreach register $new_registers {
  set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_clock"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if { [llength $clock_pin] != 1 || [llength $driver] != 1 } {
    error "clock_skew_new_register_late: no single clock pin and driver for $register"
  }
  set_assigned_delay -net -from $driver -to $clock_pin 80
}
