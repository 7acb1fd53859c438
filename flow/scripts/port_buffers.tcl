# PORT BUFFERS
# Timing-driven placement may take out the buffer of an input port and leave the port
# on logic, which sign-off's electrical check fails. Each input port that reaches
# anything but buffers gets one again, next to its pin. Clock ports are left to the
# tree.
set block [ord::get_db_block]
set port_buffer_cell $::env(PORT_BUFFER_CELL)
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set added 0
foreach term [$block getBTerms] {
  if { [$term getIoType] ne "INPUT" || [$term getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  set name [$term getName]
  if { $name in $clock_names } {
    continue
  }
  set net [$term getNet]
  if { $net eq "NULL" } {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    if { ![string match BUF* [[[$load getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set box [$term getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location $location \
    -buffer_name port_buffer_$added -net_name port_net_$added
  incr added
}
utl::info FLW 961 "Buffers put back on $added input ports."
