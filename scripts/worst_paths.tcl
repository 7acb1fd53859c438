set out_dir $::env(WORST_OUT)
set count $::env(WORST_COUNT)
file mkdir $out_dir

# SESSION
# The flat view takes the session of the flat timing. A level is read on its own, with
# the partition's timing view standing in for each partition of the top.
if { $::env(WORST_LEVEL) eq "flat" } {
  source [file join [file dirname [info script]] flat_session.tcl]
} else {
  source [file join [file dirname [info script]] level_session.tcl]
  read_level_session $::env(WORST_LIBS) $::env(WORST_NETLIST) $::env(WORST_LEVEL) $::env(WORST_SPEF) \
    $::env(WORST_SDC)
}

proc report_text { command } {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc pin_or_port { name } {
  set pins [get_pins -quiet $name]
  return [expr { [llength $pins] ? $pins : [get_ports $name] }]
}

# UNCLOCKED REGISTERS
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
  }
}

# FAILING ENDPOINTS
# Every endpoint's worst setup path, kept where it fails.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0]
set failing [open $out_dir/failing.tsv w]
puts $failing "slack_ps\tstart\tend\tlaunch_clock\tcapture_clock"
foreach end $ends {
  set from_clock [get_property $end startpoint_clock]
  set to_clock [get_property $end endpoint_clock]
  puts $failing [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [expr { $from_clock in {"" NULL} ? "-" : [get_name $from_clock] }] \
    [expr { $to_clock in {"" NULL} ? "-" : [get_name $to_clock] }]]
}
puts $failing "END [llength $ends] failing endpoints, $unclocked unclocked registers"
close $failing

# WORST PATHS
# Names first, because a report frees the path objects.
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set details [open $out_dir/worst_paths.txt w]
set shown 0
foreach pair [lrange $worst 0 [expr { $count - 1 }]] {
  lassign $pair start end
  puts $details "PATH [incr shown]"
  puts $details [report_text {
    report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] \
      -format full_clock_expanded -fields {input_pins} -digits 1
  }]
}
puts $details "END $shown paths"
close $details

# THRESHOLD TRIAL
# With WORST_TRIAL set to L or SL, every RVT cell on a path below WORST_MARGIN is
# swapped for its twin of that threshold, which has the same footprint, in rounds until
# no endpoint is below the margin or no RVT cell is left on such a path. The layout is
# not changed.
if { [info exists ::env(WORST_TRIAL)] && $::env(WORST_TRIAL) ne "" } {
  set margin [expr { [info exists ::env(WORST_MARGIN)] && $::env(WORST_MARGIN) ne "" ? $::env(WORST_MARGIN) : 0 }]
  set trial [open $out_dir/trial.tsv w]
  puts $trial "round\tswapped\tworst_ps\tfailing\tbelow_margin"
  set total 0
  for { set round 1 } { $round <= 10 } { incr round } {
    set instances {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_port] } {
          set instance [$pin instance]
          if { [string match *_ASAP7_75t_R [get_property $instance ref_name]] } {
            dict set instances [get_full_name $instance] [get_property $instance ref_name]
          }
        }
      }
    }
    if { [dict size $instances] == 0 } {
      break
    }
    dict for {name cell} $instances {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[regsub {_R$} $cell _$::env(WORST_TRIAL)]] 0]
    }
    incr total [dict size $instances]
    set below [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin]]
    set failing_count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0]]
    set worst_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    puts $trial [format "%d\t%d\t%.1f\t%d\t%d" $round $total $worst_slack $failing_count $below]
    if { $below == 0 } {
      break
    }
  }
  puts $trial "END $total cells swapped to $::env(WORST_TRIAL) for a margin of $margin ps"
  close $trial
}

puts "worst_paths $::env(WORST_LEVEL): [llength $ends] failing endpoints, $shown paths, $unclocked unclocked registers"
