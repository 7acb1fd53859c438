source [file join [file dirname [info script]] session.tcl]

# VIEW CONSTRAINTS
# The same constraints, parasitics and clocks from which the level's Liberty view
# was written at this corner.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# An output gives its latest and earliest arrival after the launching edge at the
# clock pin, which has an ideal edge here as it had for the view.
proc output_arrivals { port } {
  set text [report_text { report_arrival -digits 6 $port }]
  set late {}
  set early {}
  foreach {line clock rise_early rise_late fall_early fall_late} [regexp -all -inline -line \
      {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    foreach {value list} [list $rise_late late $fall_late late $rise_early early $fall_early early] {
      if { $value ne "---" } {
        lappend $list [expr { $value - $edge }]
      }
    }
  }
  if { ![llength $late] } {
    error "view_arcs: no clocked arrival at [get_full_name $port]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# An input gives how long before the capturing edge it must settle (setup) and how
# long after it it must hold. The clock uncertainty is left out, since the view
# leaves it to its user, and so is the credit for the clock path that the capturing
# register shares with the input budget's reference register. The worst over every
# register that the input reaches counts.
proc input_requirement { port delay } {
  set text [report_text {
    report_checks -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -format full -digits 6
  }]
  set found {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $path]
    if { [llength $edges] != 4
      || ![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] \S+ \(in\)} $path -> start]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack] } {
      error "view_arcs: cannot read the path from [get_full_name $port]"
    }
    set edge [lindex $edges 3]
    set uncertainty 0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $path -> uncertainty
    set credit 0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> credit
    set allowed [expr { $start + $slack * ($delay eq "max" ? 1 : -1) - $uncertainty - $credit }]
    if { $delay eq "max" } {
      lappend found [expr { $edge - $allowed }]
    } else {
      lappend found [expr { $allowed - $edge }]
    }
  }
  if { ![llength $found] } {
    error "view_arcs: no $delay path from [get_full_name $port]"
  }
  return [tcl::mathfunc::max {*}$found]
}

set table [open $::env(HANDOFF_OUT) w]
foreach name $::env(HANDOFF_ARC_PORTS) {
  set port [get_ports $name]
  if { [llength $port] != 1 } {
    error "view_arcs: no port $name"
  }
  if { [get_property $port direction] eq "output" } {
    lassign [output_arrivals $port] early late
    puts $table [join [list $name clock_to_output_max [format %.2f $late]] "\t"]
    puts $table [join [list $name clock_to_output_min [format %.2f $early]] "\t"]
  } else {
    puts $table [join [list $name setup [format %.2f [input_requirement $port max]]] "\t"]
    puts $table [join [list $name hold [format %.2f [input_requirement $port min]]] "\t"]
  }
}
close $table
puts "view_arcs: $level, [llength $::env(HANDOFF_ARC_PORTS)] ports"
