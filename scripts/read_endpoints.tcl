# READ ENDPOINTS
# Setup and hold slack of every register input that a partition's reg_rdata reaches,
# with the top read alone and the partitions' timing views at one corner.
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design adccal_top
read_spef $::env(READ_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(READ_SDC)
set_propagated_clock [all_clocks]

# The leaf gate that passes ck_adc has its enable tied high, and the timer would keep
# only its conditional arc and leave the registers behind it without a clock.
set leaf_enables [get_pins -quiet *u_gate_leaf*u_icg/ENA]
if { [llength $leaf_enables] != 1 } {
  error "read endpoints: expected one leaf gate, found [llength $leaf_enables]"
}
set_logic_dc $leaf_enables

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
