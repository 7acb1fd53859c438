# FORWARDED CLOCKS ON THE ROUTED TOP
# Placement estimates put the long wire to cfg_clk about 35 ps later than
# extraction does, so the forwarded clocks are set once more here, from extracted
# parasitics, by adding or taking out buffers of their delay chains. Only those
# buffers and the nets beside them are routed again.
source $::env(LAYOUT_DIR)/adccal_top/cts_arrivals.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

proc extracted_arrivals { ports } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "ck_div4" } {
      lappend registers [object_arrival $pin ck_div4]
    }
  }
  set total 0.0
  foreach arrival $registers {
    set total [expr { $total + $arrival }]
  }
  set result [list mean [expr { $total / [llength $registers] }]]
  foreach port $ports {
    lappend result $port [clock_arrival $port $port]
  }
  return $result
}

set step $::env(CLOCK_DELAY_STEP_PS)
set changed_nets {}
global_route -start_incremental
set arrivals [extracted_arrivals $::env(CLOCK_FORWARD_PORTS)]
set mean [dict get $arrivals mean]
foreach port $::env(CLOCK_FORWARD_PORTS) {
  set offset [expr { [dict get $arrivals $port] - $mean }]
  set count [expr { int(floor(abs($offset) / $step + 0.5)) }]
  utl::info FLW 998 [format "%s at %+.1f ps from the mean ck_div4 register arrival %.1f ps, %s %d delay buffers" \
    $port $offset $mean [expr { $offset < 0 ? "adding" : "taking out" }] $count]
  set port_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
  set gate [[[[$port_buffer getInst] findITerm A] getNet] getFirstOutput]
  set clock_pin [[$gate getInst] findITerm CLK]
  for { set index 0 } { $index < $count } { incr index } {
    set input_net [$clock_pin getNet]
    lappend changed_nets [$input_net getName]
    unset_dont_touch [get_nets [$input_net getName]]
    if { $offset < 0 } {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [pin_name $clock_pin]] \
        -location [pin_place [pin_name $clock_pin]] -buffer_name clock_delay -net_name clock_delay
    } else {
      set driver [[$input_net getFirstOutput] getInst]
      if { ![string match clock_delay* [$driver getName]] } {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      lappend changed_nets [$upstream getName]
      unset_dont_touch [list [get_cells [$driver getName]] [get_nets [$upstream getName]]]
      remove_buffers [list [$driver getName]]
    }
    set input_net [$clock_pin getNet]
    lappend changed_nets [$input_net getName]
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
