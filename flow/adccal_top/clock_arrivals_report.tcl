source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_DIR)/adccal_top/cts_arrivals.tcl

# The flow's own constraints, since the written ones name the slow library.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

proc spread { values } {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [list [lindex $values 0] [expr { $total / [llength $values] }] [lindex $values end]]
}

# SINKS BY DOMAIN
# Registers by the clock that reaches them in the functional mode, macros by pin.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if { ![get_property $pin is_register_clock] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 } {
    dict lappend sinks [get_name $clocks] $pin
  }
}
foreach { pin clock } { wclk ck_div2 rclk ck_div4 } {
  foreach macro_pin [get_pins -hierarchical */$pin] {
    dict lappend sinks "$clock $pin" $macro_pin
  }
}
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) } {
    lappend partition_pins [$inst getName]/ck_adc
  }
}

# REPORT
# The partitions' registers are their clock pin's arrival plus the least and the
# most delay that their view gives behind the pin. A session loads one corner,
# because with two a generated clock takes the slow corner's latency at both.
set report [open $::env(REPORT_FILE) w]
foreach scene [sta::scenes] {
  set corner [$scene name]
  puts $report "CLOCK ARRIVALS at $corner, late, ps"
  puts $report [format "%-14s %6s %8s %8s %8s" sinks count least mean most]
  set partition_low {}
  set partition_high {}
  foreach pin $partition_pins {
    set arrival [clock_arrival $pin ck_adc $corner]
    lappend partition_low [expr { $arrival + [view_insertion $pin $corner min] }]
    lappend partition_high [expr { $arrival + [view_insertion $pin $corner max] }]
  }
  set partition [list [lindex [spread $partition_low] 0] \
    [expr { ([lindex [spread $partition_low] 1] + [lindex [spread $partition_high] 1]) / 2 }] \
    [lindex [spread $partition_high] 2]]
  puts $report [format "%-14s %6d %8.1f %8.1f %8.1f" partitions [llength $partition_pins] {*}$partition]
  set all_low [lindex $partition 0]
  set all_high [lindex $partition 2]
  dict for { key pins } $sinks {
    set clock [lindex $key 0]
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [object_arrival $pin $clock $corner]
    }
    set figures [spread $arrivals]
    dict set means $corner $key [lindex $figures 1]
    puts $report [format "%-14s %6d %8.1f %8.1f %8.1f" $key [llength $pins] {*}$figures]
    if { [llength $key] == 1 } {
      dict set ranges $corner $key $figures
      set all_low [expr { min($all_low, [lindex $figures 0]) }]
      set all_high [expr { max($all_high, [lindex $figures 2]) }]
    }
  }
  foreach clock { ck_adc ck_div2 ck_div4 } {
    lassign [dict get $ranges $corner $clock] low mean high
    set low [expr { min($low, [lindex $partition 0]) }]
    set high [expr { max($high, [lindex $partition 2]) }]
    puts $report [format "%-14s insertion %.1f, skew %.1f over the top and the partitions" $clock $high \
      [expr { $high - $low }]]
  }
  puts $report [format "%-14s skew %.1f over every register of the three clocks" all \
    [expr { $all_high - $all_low }]]
  foreach port $::env(CLOCK_FORWARD_PORTS) {
    set arrival [clock_arrival $port $port $corner]
    set mean [dict get $means $corner ck_div4]
    puts $report [format "%-14s at %.1f, %+.1f from the mean ck_div4 register arrival %.1f" $port $arrival \
      [expr { $arrival - $mean }] $mean]
  }
  puts $report ""
}
close $report
