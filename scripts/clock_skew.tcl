set out_dir $::env(SKEW_OUT)
file mkdir $out_dir
set insertion_limit [dict create ck_adc 595.0 ck_div2 714.0 ck_div4 714.0]
set skew_limit 100.0
set forwarded_limit 30.0

source [file join [file dirname [info script]] flat_session.tcl]

if { !$propagated } {
  error "clock_skew: the clocks are ideal, so there is no tree to measure"
}

proc clock_base { clock } {
  regsub {_u_part[0-9]+$} $clock {} base
  return $base
}

proc level_of { name } {
  if { [regexp {^(u_part[0-9]+)/} $name -> part] } {
    return $part
  }
  return top
}

# Early and late arrival of the rising edge of a clock at a pin, from the corner pin.
proc rise_arrivals { pin clock } {
  set text [report_text { report_arrival $pin }]
  foreach {match name edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[0-9.]+|-+):(-?[0-9.]+|-+)} $text] {
    if { $name eq $clock && $edge eq "^" && [string is double -strict $early] && [string is double -strict $late] } {
      return [list $early $late]
    }
  }
  error "clock_skew: no rising arrival of $clock at [get_full_name $pin]"
}

proc rise_arrival { pin clock } {
  return [lindex [rise_arrivals $pin $clock] 1]
}

# NEW REGISTERS
# Against a base netlist of the top, every register of the top that the base lacks is
# new, and so is every one whose name matches a pattern.
set base_netlist [expr { [info exists ::env(SKEW_BASE_NETLIST)] ? $::env(SKEW_BASE_NETLIST) : "" }]
set new_patterns [expr { [info exists ::env(SKEW_NEW_REGISTERS)] ? $::env(SKEW_NEW_REGISTERS) : "" }]
set check_new [expr { $base_netlist ne "" || $new_patterns ne "" }]
set base_cells {}
if { $base_netlist ne "" } {
  set handle [open $base_netlist]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline -line {^\s*[A-Za-z_]\w*\s+(\S+)\s*\(} $text] {
    dict set base_cells [string map {\\ {}} $name] 1
  }
  unset text
  if { [dict size $base_cells] == 0 } {
    error "clock_skew: no cells in the base netlist $base_netlist"
  }
}

proc register_of { pin_name } {
  return [string map {\\ {}} [regsub {/[^/]+$} $pin_name {}]]
}

set new_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set register [register_of [get_full_name $pin]]
  if { [string first / $register] >= 0 } {
    continue
  }
  set matched [expr { $base_netlist ne "" && ![dict exists $base_cells $register] }]
  foreach pattern $new_patterns {
    if { [string match $pattern $register] } {
      set matched 1
    }
  }
  if { $matched } {
    lappend new_registers $register
  }
}

# Fault cases change the timing here, once the new registers are known.
if { [info exists ::env(SKEW_DAMAGE)] && $::env(SKEW_DAMAGE) ne "" } {
  source $::env(SKEW_DAMAGE)
}

# SINKS
# Every register and buffer macro clock pin, by the clock that reaches it.
set sink_pins [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "is_clock"]]
set sinks {}
foreach pin $sink_pins {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    error "clock_skew: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  lassign [rise_arrivals $pin $clock] early late
  dict set sinks $name [list [clock_base $clock] [level_of $name] $late $clock $early]
}

# The clock pin that a path's clock reaches at its register, macro or clock gate, with
# its arrival. Clock gates are no sinks of their own domain, so they are measured here.
proc sink_of { pin clock } {
  global sinks
  foreach candidate [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] {
    set name [get_full_name $candidate]
    if { ![dict exists $sinks $name] } {
      if { [lsearch -exact [get_name [get_property $candidate clocks]] $clock] < 0 } {
        continue
      }
      dict set sinks $name [list [clock_base $clock] gate [rise_arrival $candidate $clock] $clock]
    }
    if { [lindex [dict get $sinks $name] 3] eq $clock } {
      return $name
    }
  }
  return ""
}

# INSERTION AND SKEW BY DOMAIN
set failures {}
set table [open $out_dir/domains.tsv w]
puts $table "domain\tlevel\tsinks\tearliest_ps\tlatest_ps\tmean_ps\tlatest_pin"
foreach domain {ck_adc ck_div2 ck_div4} {
  set all {}
  foreach level [concat top [lsort -dictionary $partitions] all] {
    set times {}
    set latest_pin ""
    dict for {name sink} $sinks {
      lassign $sink base sink_level time
      if { $base ne $domain || $sink_level eq "gate" || ($level ne "all" && $sink_level ne $level) } {
        continue
      }
      if { $latest_pin eq "" || $time > [tcl::mathfunc::max {*}$times] } {
        set latest_pin $name
      }
      lappend times $time
    }
    if { [llength $times] == 0 } {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s" $domain $level [llength $times] $earliest \
      $latest $mean $latest_pin]
    if { $level eq "all" } {
      if { $latest > [dict get $insertion_limit $domain] } {
        lappend failures [format "%s insertion %.1f ps, above %.0f ps" $domain $latest \
          [dict get $insertion_limit $domain]]
      }
      if { $latest - $earliest > $skew_limit } {
        lappend failures [format "%s skew %.1f ps across all instances, above %.0f ps" $domain \
          [expr { $latest - $earliest }] $skew_limit]
      }
    }
  }
}
close $table

# CROSSING REGISTERS
# Each path between two domains, up to ten launches for each capture register, compares
# the rising-edge arrivals at its launch and capture clock pins. A clock gate's enable
# is no crossing register, because the gate stands ahead of its own tree, so those paths
# are listed apart and judged by their gating checks in the flat timing.
set crossings [open $out_dir/crossings.tsv w]
puts $crossings "launch\tcapture\tkind\tpaths\tworst_skew_ps\tlaunch_pin\tcapture_pin"
foreach from {ck_adc ck_div2 ck_div4} {
  foreach to {ck_adc ck_div2 ck_div4} {
    if { $from eq $to } {
      continue
    }
    set paths [find_timing_paths -from [get_clocks -quiet "$from ${from}_u_part*"] \
      -to [get_clocks -quiet "$to ${to}_u_part*"] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint]
    set worst [dict create registers 0.0 gates 0.0]
    set worst_pair [dict create registers {- -} gates {- -}]
    set count [dict create registers 0 gates 0]
    # Names first, because measuring a clock gate's arrival can free the path objects.
    set ends {}
    foreach path $paths {
      set launch [get_property $path startpoint]
      set capture [get_property $path endpoint]
      if { [get_property $launch is_port] || [get_property $capture is_port] } {
        continue
      }
      lappend ends [list [get_full_name $launch] [get_name [get_property $path startpoint_clock]] \
        [get_full_name $capture] [get_name [get_property $path endpoint_clock]]]
    }
    foreach end $ends {
      lassign $end launch launch_clock capture capture_clock
      set launch_name [sink_of [get_pins $launch] $launch_clock]
      set capture_name [sink_of [get_pins $capture] $capture_clock]
      if { $launch_name eq "" || $capture_name eq "" } {
        error "clock_skew: no clock pin for the path from $launch to $capture"
      }
      set kind registers
      if { [lindex [dict get $sinks $launch_name] 1] eq "gate" || [lindex [dict get $sinks $capture_name] 1] eq "gate" } {
        set kind gates
      }
      dict incr count $kind
      set skew [expr { [lindex [dict get $sinks $capture_name] 2] - [lindex [dict get $sinks $launch_name] 2] }]
      if { abs($skew) > abs([dict get $worst $kind]) } {
        dict set worst $kind $skew
        dict set worst_pair $kind [list $launch_name $capture_name]
      }
    }
    foreach kind {registers gates} {
      if { [dict get $count $kind] == 0 } {
        continue
      }
      puts $crossings [format "%s\t%s\t%s\t%d\t%.1f\t%s\t%s" $from $to $kind [dict get $count $kind] \
        [dict get $worst $kind] {*}[dict get $worst_pair $kind]]
    }
    if { abs([dict get $worst registers]) > $skew_limit } {
      lappend failures [format "%s to %s skew %.1f ps at crossing registers, above %.0f ps" $from $to \
        [dict get $worst registers] $skew_limit]
    }
  }
}
close $crossings

# FORWARDED CLOCKS
# trim_clk and cfg_clk against the mean ck_div4 arrival at the top's registers, which
# time the trim and configuration ports. As for the port budgets, each arrival is taken
# midway between early and late, and the macros are left out.
set midpoints {}
dict for {name sink} $sinks {
  lassign $sink base sink_level late clock early
  if { $base eq "ck_div4" && $sink_level eq "top" && ![string match */rclk $name] } {
    lappend midpoints [expr { ($early + $late) / 2.0 }]
  }
}
set reference [expr { [tcl::mathop::+ {*}$midpoints] / [llength $midpoints] }]
set forwarded [open $out_dir/forwarded.tsv w]
puts $forwarded "port\tarrival_ps\ttop_ck_div4_mean_ps\toffset_ps"
foreach port {trim_clk cfg_clk} {
  lassign [rise_arrivals [get_ports $port] $port] early late
  set arrival [expr { ($early + $late) / 2.0 }]
  set offset [expr { $arrival - $reference }]
  puts $forwarded [format "%s\t%.1f\t%.1f\t%.1f" $port $arrival $reference $offset]
  if { abs($offset) > $forwarded_limit } {
    lappend failures [format "%s arrives %.1f ps from the mean ck_div4 arrival, beyond %.0f ps" $port \
      $offset $forwarded_limit]
  }
}
close $forwarded

# NEW REGISTERS AGAINST THE CK_DIV4 SPREAD
# A new register must arrive within the spread of the top's other ck_div4 registers.
# It takes its clock from a leaf that clocks the decoder's registers, whose spread is
# given beside it.
if { $check_new } {
  set decoder_times {}
  set domain_times {}
  dict for {name sink} $sinks {
    lassign $sink base sink_level time
    set register [register_of $name]
    if { $base eq "ck_div4" && $sink_level eq "top" && $register ni $new_registers } {
      lappend domain_times $time
      if { [string match u_decoder.* $register] } {
        lappend decoder_times $time
      }
    }
  }
  if { [llength $decoder_times] == 0 } {
    error "clock_skew: no ck_div4 registers of the decoder"
  }
  set earliest [tcl::mathfunc::min {*}$domain_times]
  set latest [tcl::mathfunc::max {*}$domain_times]
  set decoder_earliest [tcl::mathfunc::min {*}$decoder_times]
  set decoder_latest [tcl::mathfunc::max {*}$decoder_times]
  set table [open $out_dir/new_registers.tsv w]
  puts $table "register\tclock\tarrival_ps\ttop_ck_div4_earliest_ps\ttop_ck_div4_latest_ps\tdecoder_earliest_ps\tdecoder_latest_ps\tresult"
  if { [llength $new_registers] == 0 } {
    lappend failures "no new register in the top against [expr { $base_netlist eq "" ? "the patterns $new_patterns" : $base_netlist }]"
  }
  foreach register $new_registers {
    set name ""
    dict for {pin sink} $sinks {
      if { [lindex $sink 1] eq "top" && [register_of $pin] eq $register } {
        set name $pin
      }
    }
    if { $name eq "" } {
      error "clock_skew: no clock pin of the new register $register"
    }
    lassign [dict get $sinks $name] base sink_level time clock
    if { $base ne "ck_div4" } {
      set result "clocked by $clock"
      lappend failures "new register $register is clocked by $clock, not ck_div4"
    } elseif { $time < $earliest || $time > $latest } {
      set result outside
      lappend failures [format "new register %s at %.1f ps, outside the top's ck_div4 spread %.1f to %.1f ps" \
        $register $time $earliest $latest]
    } else {
      set result within
    }
    puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $register $clock $time $earliest $latest \
      $decoder_earliest $decoder_latest $result]
  }
  close $table
}

set verdict [open $out_dir/verdict.txt w]
foreach failure $failures {
  puts $verdict "FAIL $failure"
}
puts $verdict "END [dict size $sinks] sinks, [llength $failures] failures"
close $verdict
puts "clock_skew: [dict size $sinks] sinks, [llength $failures] failures"
