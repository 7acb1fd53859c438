source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set level $::env(DESIGN_NAME)
set place_dir $::env(PLACE_DIR)
set block [ord::get_db_block]

# PLACED DATABASE
global_connect
write_db $place_dir/$level.odb
write_def $place_dir/$level.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $place_dir/$level.v
write_sdc $place_dir/$level.sdc

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# PLACED TIMING
# Slow corner, placement parasitics, ideal clocks.
estimate_parasitics -placement
set report [open $place_dir/$level.timing.txt w]
puts $report "PLACED TIMING $level"
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area $core_area]
puts $report [format "%-10s %10s %10s %10s %8s %9s" clock period_ps wns_ps tns_ps failing endpoints]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { [llength $paths] == 0 } {
    set worst "-"
  } else {
    set worst [format %.1f $worst]
  }
  puts $report [format "%-10s %10.1f %10s %10.1f %8d %9d" $name [get_property $clock period] $worst $total \
    $failing [llength $paths]]
}
puts $report "END PLACED TIMING"
close $report

# WORST PATHS
set paths_file $place_dir/$level.paths.txt
file delete $paths_file
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $paths_file
}

report_worst_slack -max
report_tns
