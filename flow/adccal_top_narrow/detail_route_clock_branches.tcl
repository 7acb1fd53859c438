source $::env(LAYOUT_DIR)/adccal_top/detail_route_forwarded_clocks.tcl

# CLOCK BRANCHES ON THE ROUTED TOP
# The delay chains of the top's gate branches are set from placement estimates.
# The aligner's branch reaches the middle channel from the gate row, and
# extraction put its registers some 60 ps later than the estimate, past the
# partitions' registers. Each branch named in CLOCK_BRANCH_GATES is set once more
# from extracted parasitics: delay buffers of its chains, ahead of the gate and
# behind it, are taken out while its registers' mean arrival stays later than
# the partitions' by more than half a buffer, or put in ahead of the gate while
# it is earlier by as much. Only those buffers and the nets beside them are
# routed again.
set ::clock_tree_built 1
set_case_analysis 0 [get_ports {test_mode scan_en}]

proc chain_upstream { iterm } {
  set found {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]] } {
      return $found
    }
    lappend found [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

proc chain_downstream { inst } {
  set found {}
  while { 1 } {
    set loads {}
    foreach iterm [[driver_net $inst] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]] } {
      return $found
    }
    set inst [lindex $loads 0]
    if { [string match clock_delay* [$inst getName]] } {
      lappend found $inst
    }
  }
}

set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) } {
    lappend partition_pins [$inst getName]/ck_adc
  }
}
set step $::env(CLOCK_DELAY_STEP_PS)
set changed_nets {}
global_route -start_incremental
extract
set target [expr { [mean_arrival $partition_pins ck_adc] + [view_insertion [lindex $partition_pins 0]] }]
foreach entry $::env(CLOCK_BRANCH_GATES) {
  lassign [split $entry =] gate_name clock
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set sinks [clock_sinks [driver_net $gate]]
  set arrival [mean_arrival $sinks $clock]
  set delays [concat [chain_downstream $gate] [chain_upstream $clock_pin]]
  set count [expr { int(floor(abs($arrival - $target) / $step + 0.5)) }]
  utl::info FLW 996 [format "%s: %d registers at %.1f ps, partitions' registers at %.1f ps, %s %d of %d delay buffers" \
    $gate_name [llength $sinks] $arrival $target [expr { $arrival > $target ? "taking out" : "adding" }] \
    [expr { $arrival > $target ? min($count, [llength $delays]) : $count }] [llength $delays]]
  for { set index 0 } { $index < $count } { incr index } {
    if { $arrival > $target } {
      if { $index >= [llength $delays] } {
        break
      }
      set delay [lindex $delays $index]
      set input [[$delay findITerm A] getNet]
      set output [driver_net $delay]
      lappend changed_nets [$input getName]
      unset_dont_touch [list [get_cells [$delay getName]] [get_nets [$input getName]] [get_nets [$output getName]]]
      remove_buffers [list [$delay getName]]
    } else {
      set changed_nets [concat $changed_nets [shift_chain $clock_pin 1]]
    }
  }
}
foreach name [lsort -unique $changed_nets] {
  if { [$block findNet $name] ne "NULL" } {
    set_dont_touch [get_nets $name]
  }
}
detailed_placement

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
