# READ ENDPOINTS
# Setup and hold slack of every register input that a partition's reg_rdata reaches,
# with the top read alone and the partitions' timing views at one corner.
source [file join [file dirname [info script]] level_session.tcl]
read_level_session $::env(READ_LIBS) $::env(READ_NETLIST) adccal_top $::env(READ_SPEF) $::env(READ_SDC)

set read_pins [get_pins u_part*/reg_rdata*]
if { [llength $read_pins] != 64 } {
  error "read endpoints: expected 64 reg_rdata pins, found [llength $read_pins]"
}

# ENDPOINTS
set out [open $::env(READ_OUT) w]
puts $out "check\tendpoint\tslack_ps"
foreach check { max min } {
  set paths [find_timing_paths -through $read_pins -path_delay $check -group_path_count 100000 \
    -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "read endpoints: no $check path through reg_rdata"
  }
  foreach path $paths {
    puts $out [format "%s\t%s\t%.1f" [expr { $check eq "max" ? "setup" : "hold" }] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $out
