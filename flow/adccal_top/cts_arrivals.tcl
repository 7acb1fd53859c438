proc driver_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_place { name } {
  set iterm [[ord::get_db_block] findITerm $name]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] \
    [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]]
}

# Late rising arrival of a clock at a pin or port, by name or as an object.
proc clock_arrival { pin clock { corner slow } } {
  set object [get_pins -quiet $pin]
  if { [llength $object] == 0 } {
    set object [get_ports $pin]
  }
  return [object_arrival $object $clock $corner]
}

proc object_arrival { object clock { corner slow } } {
  sta::redirect_string_begin
  report_arrival -scene $corner $object
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late] } {
    utl::error FLW 990 "No rising $clock edge at [get_full_name $object]."
  }
  return $late
}

proc mean_arrival { pins clock { corner slow } } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_arrival $pin $clock $corner] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Register and macro clock pins below a net, through buffers and inverters.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|INV)} $master_name] } {
      set sinks [concat $sinks [clock_sinks [driver_net [$iterm getInst]]]]
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

# PARTITION INSERTION
# The partition's view gives the delay from its clock pin to its registers as a
# table over the pin's slew, which the top's registers and macros must also see.
proc view_insertion { pin { corner slow } { bound max } } {
  set lib_file ""
  foreach candidate $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *$::env(PARTITION_CELL)* [file tail $candidate]] } {
      set lib_file $candidate
    }
  }
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set arc [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"}]
  if { ![regexp $arc $text -> template values] } {
    return 0.0
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  # The fast corner has the smaller slew.
  set slew [get_property [get_pins $pin] [expr { $corner eq "slow" ? "slew_max_rise" : "slew_min_rise" }]]
  for { set index 1 } { $index < [llength $slews] - 1 } { incr index } {
    if { $slew < [lindex $slews $index] } {
      break
    }
  }
  set low [lindex $slews [expr { $index - 1 }]]
  set high [lindex $slews $index]
  set share [expr { ($slew - $low) / ($high - $low) }]
  return [expr { [lindex $values [expr { $index - 1 }]] \
    + $share * ([lindex $values $index] - [lindex $values [expr { $index - 1 }]]) }]
}

