# LEVEL SESSION
# One level read on its own in OpenSTA: the cells' and views' Liberty, the level's
# netlist and parasitics, and its constraints in the func mode with propagated clocks.
# The leaf gate that passes ck_adc has its enable tied high, and the timer would keep
# only its conditional arc and leave the registers behind it without a clock, so that
# enable is set to an unknown value.
proc read_level_session { libs netlist level spef sdc } {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]

  set leaf_enables [get_pins -quiet *u_gate_leaf*u_icg/ENA]
  if { [llength $leaf_enables] != 1 } {
    error "level session: expected one leaf gate, found [llength $leaf_enables]"
  }
  set_logic_dc $leaf_enables
}
