# FORWARDED CLOCKS ON THE ROUTED TOP
# Placement estimates put the long wire to cfg_clk about 35 ps later than
# extraction does, so the forwarded clocks are set once more here, from extracted
# parasitics, by adding or taking out buffers of their delay chains until the
# mean of the two corners' offsets is within half a buffer. Only those buffers and
# the nets beside them are routed again.
source $::env(LAYOUT_DIR)/adccal_top/cts_arrivals.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_forwarded_clocks.spef
  write_spef $spef
  read_spef $spef
}

# Offset of a forwarded clock from the mean ck_div4 register arrival, at each
# corner.
proc port_offsets { port registers } {
  set offsets {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set total 0.0
    foreach pin $registers {
      set total [expr { $total + [object_arrival $pin ck_div4 $corner] }]
    }
    set mean [expr { $total / [llength $registers] }]
    lappend offsets [expr { [clock_arrival $port $port $corner] - $mean }]
  }
  return $offsets
}

proc mean { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [expr { $total / [llength $values] }]
}

# One buffer more or less ahead of the gate's clock pin. It returns the nets
# whose pins changed.
proc shift_chain { clock_pin direction } {
  set block [ord::get_db_block]
  set input_net [$clock_pin getNet]
  set changed [list [$input_net getName]]
  unset_dont_touch [get_nets [$input_net getName]]
  if { $direction > 0 } {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [pin_name $clock_pin]] \
      -location [pin_place [pin_name $clock_pin]] -buffer_name clock_delay -net_name clock_delay
  } else {
    set driver [[$input_net getFirstOutput] getInst]
    if { ![string match clock_delay* [$driver getName]] } {
      return {}
    }
    set upstream [[$driver findITerm A] getNet]
    lappend changed [$upstream getName]
    unset_dont_touch [list [get_cells [$driver getName]] [get_nets [$upstream getName]]]
    remove_buffers [list [$driver getName]]
  }
  lappend changed [[$clock_pin getNet] getName]

  return $changed
}

set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  if { [get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "ck_div4" } {
    lappend registers $pin
  }
}

set changed_nets {}
global_route -start_incremental
extract
foreach port $::env(CLOCK_FORWARD_PORTS) {
  set port_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
  set gate [[[[$port_buffer getInst] findITerm A] getNet] getFirstOutput]
  set clock_pin [[$gate getInst] findITerm CLK]
  set offsets [port_offsets $port $registers]
  set count [expr { int(floor(abs([mean $offsets]) / $::env(CLOCK_DELAY_STEP_PS) + 0.5)) }]
  set direction [expr { [mean $offsets] < 0 ? 1 : -1 }]
  utl::info FLW 998 [format "%s at %s ps from the mean ck_div4 register arrival, %s %d delay buffers" $port \
    [join [lmap offset $offsets { format %+.1f $offset }] /] \
    [expr { $direction > 0 ? "adding" : "taking out" }] $count]
  for { set index 0 } { $index < $count } { incr index } {
    set changed_nets [concat $changed_nets [shift_chain $clock_pin $direction]]
  }
}
foreach name [lsort -unique $changed_nets] {
  if { [$block findNet $name] ne "NULL" } {
    set_dont_touch [get_nets $name]
  }
}
detailed_placement

# Wires of the nets whose pins changed are taken out, so that the router lays
# them again from the incremental global route.
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if { [llength $changed_nets] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
unset_case_analysis [get_ports {test_mode scan_en}]
