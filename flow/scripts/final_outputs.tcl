source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set level $::env(DESIGN_NAME)
set final_dir $::env(FINAL_DIR)
set block [ord::get_db_block]

# EXTRACTED WIRES
# Each corner reads the extracted parasitics on its own.
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cell_count
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# ROUTING FIGURES
# Overflow from the global route's log, violations from the detailed route's report.
set overflow "-"
set log [open $::env(LOG_DIR)/5_1_grt.log]
while { [gets $log line] >= 0 } {
  if { [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total] } {
    set overflow $total
  }
}
close $log
set violations 0
if { [file exists $::env(REPORTS_DIR)/5_route_drc.rpt] } {
  set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  while { [gets $drc line] >= 0 } {
    if { [string match violation* $line] } {
      incr violations
    }
  }
  close $drc
}

# FINAL TIMING
set report [open $final_dir/$level.timing.txt w]
puts $report "ROUTED TIMING $level"
puts $report [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_count $cell_area $core_area [expr { 100.0 * $cell_area / $core_area }]]
puts $report "global route overflow $overflow, detailed route violations $violations"
puts $report [format "%-6s %-10s %10s %10s %8s %10s %10s %8s" corner clock setup_ps tns_ps failing hold_ps hold_tns failing]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach clock [all_clocks] {
    set figures {}
    foreach delay { max min } {
      set paths [find_timing_paths -path_delay $delay -to $clock -scene $corner -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst 1e9
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr { min($worst, $slack) }]
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
        }
      }
      lappend figures [expr { [llength $paths] ? [format %.1f $worst] : "-" }] [format %.1f $total] $failing
    }
    puts $report [format "%-6s %-10s %10s %10s %8d %10s %10s %8d" $corner [get_name $clock] {*}$figures]
  }
}

# CROSSINGS BETWEEN DOMAINS
# Register paths from one clock to another, such as the coefficient move from
# ck_div4 into the lanes and the gearbox hand-over into ck_div2, depend on the skew
# between domains. Port and scan paths are left out here.
proc worst_crossing { launch capture delay corner } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $launch -to $capture -scene $corner \
      -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [get_property $start is_port] || [get_property $end is_port] || [get_name $end] in {SI SE} } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "-" : [format %.1f $worst] }]
}

puts $report [format "%-6s %-18s %10s %10s" corner crossing setup_ps hold_ps]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if { $launch eq $capture } {
        continue
      }
      set figures [list [worst_crossing $launch $capture max $corner] [worst_crossing $launch $capture min $corner]]
      if { $figures ne {- -} } {
        puts $report [format "%-6s %-18s %10s %10s" $corner "[get_name $launch]>[get_name $capture]" {*}$figures]
      }
    }
  }
}
puts $report "END ROUTED TIMING"
close $report

# WORST PATHS
set paths_file $final_dir/$level.paths.txt
file delete $paths_file
foreach scene [sta::scenes] {
  foreach clock [all_clocks] {
    report_checks -path_delay max -to $clock -scene [$scene name] -group_path_count 3 \
      -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $paths_file
    report_checks -path_delay min -to $clock -scene [$scene name] -group_path_count 3 \
      -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $paths_file
  }
}

# CLOCK TREE
tee -file $final_dir/$level.clock.txt [list source $::env(LAYOUT_DIR)/scripts/clock_report.tcl]
