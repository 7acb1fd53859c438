set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

source [file join [file dirname [info script]] flat_session.tcl]

# ANNOTATION
set annotation [report_text { report_parasitic_annotation }]
set annotation_file [open $out_dir/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file

# PLACES
# Every start and end point is named by its level: a port group, a register or macro of
# the top, or a register of a partition.
proc place_of { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    return "port [regsub {\[.*$} $name {}]"
  }
  set cell [$pin instance]
  if { [regexp {^(u_part[0-9]+)/} $name -> part] } {
    return "partition $part"
  }
  if { [[$cell cell] name] eq "fakeregfile_128x64" } {
    return "top macro"
  }
  return "top register"
}

proc clock_base { clock } {
  regsub {_u_part[0-9]+$} $clock {} base
  return $base
}

# Launch edge and capture edge of one path, from its report.
proc path_edges { start end delay } {
  set text [report_text { report_checks -path_delay $delay -from $start -to $end -format full -digits 1 }]
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
  if { [llength $edges] < 8 } {
    error "flat_timing: no clock edges in the report of $start to $end"
  }
  return "[lindex $edges 1] -> [lindex $edges 5]"
}

# LAUNCH SETS
# Register and macro clock pins by clock and level, so that no launch hides another at
# a shared endpoint. Inputs launch by port group.
set clock_pins [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "is_clock"]]
set by_launch {}
foreach pin $clock_pins {
  foreach clock [get_property $pin clocks] {
    dict lappend by_launch [list [get_name $clock] [place_of $pin]] $pin
  }
}
set launch_sets {}
dict for {key group} $by_launch {
  lappend launch_sets [concat $key [list $group]]
}
set inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if { $name ni {ck_adc ck_scan} } {
    dict lappend inputs [regsub {\[.*$} $name {}] $port
  }
}
dict for {group ports} $inputs {
  lappend launch_sets [list "" "" $ports]
}

# PATHS
# The worst path to each endpoint from each launch set, setup and hold, grouped by
# launch clock and level, capture clock and level.
set rows {}
foreach set $launch_sets {
  lassign $set launch_clock launch_place pins
  foreach delay {max min} {
    set paths [find_timing_paths -from $pins -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set from_clock [get_property $path startpoint_clock]
      set to_clock [get_property $path endpoint_clock]
      if { $from_clock in {"" NULL} || $to_clock in {"" NULL} } {
        continue
      }
      set from_clock [get_name $from_clock]
      set to_clock [get_name $to_clock]
      set from_place [expr { $launch_place eq "" ? [place_of $start] : $launch_place }]
      set to_place [place_of $end]
      if { [string match "partition *" $from_place] && [string match "partition *" $to_place] } {
        set relation [expr { $from_place eq $to_place ? "same" : "other" }]
      } else {
        set relation ""
      }
      set key [list [clock_base $from_clock] [regsub { u_part[0-9]+$} $from_place {}] \
        [clock_base $to_clock] [regsub { u_part[0-9]+$} $to_place {}] $relation]
      set slack [get_property $path slack]
      dict incr rows [concat $key $delay count] 1
      set worst [concat $key $delay worst]
      if { ![dict exists $rows $worst] || $slack < [lindex [dict get $rows $worst] 0] } {
        dict set rows $worst [list $slack $start $end]
      }
    }
  }
}

# ROWS
set table [open $out_dir/paths.tsv w]
set details [open $out_dir/worst_paths.txt w]
puts $table "corner\tlaunch_clock\tlaunch_place\tcapture_clock\tcapture_place\trelation\tsetup_endpoints\tsetup_ps\tsetup_edges\tsetup_start\tsetup_end\thold_endpoints\thold_ps\thold_edges\thold_start\thold_end"
set negative 0
set keys {}
dict for {key value} $rows {
  set base [lrange $key 0 4]
  if { [lsearch -exact $keys $base] < 0 } {
    lappend keys $base
  }
}
foreach key [lsort $keys] {
  set line [concat [list $corner] $key]
  foreach delay {max min} {
    if { ![dict exists $rows [concat $key $delay worst]] } {
      lappend line 0 - - - -
      continue
    }
    lassign [dict get $rows [concat $key $delay worst]] slack start end
    if { $slack < 0 } {
      incr negative
    }
    lappend line [dict get $rows [concat $key $delay count]] [format %.1f $slack] \
      [path_edges $start $end $delay] [get_full_name $start] [get_full_name $end]
    puts $details "[join $key { }] ($delay)"
    set text [report_text {
      report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded \
        -fields {slew cap} -digits 1
    }]
    puts $details $text
  }
  puts $table [join $line "\t"]
}
close $details
puts $table "END $corner [llength $keys] groups, $negative negative"
close $table

puts "flat_timing $corner: [llength $keys] groups, $negative with negative slack"
