source [file join [file dirname [info script]] session.tcl]

# COMMITTED CONSTRAINTS
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
read_committed_sdc $sdc $mode
read_parasitics

set raw $out.raw
write_sdc -no_timestamp -digits 4 $raw

# REFERENCE PINS
# Each port budget counts from the arrival at one register's clock pin, and that
# arrival, this corner's, becomes part of the delay. The clock's own source latency,
# which the arrival already holds, is then not added again. An input takes the early
# arrival for its -min delay and the late one for -max.
proc input_latency { pin clock side } {
  set text [report_text { report_arrival -digits 6 [get_pins $pin] }]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "write_sdc: no rising arrival of $clock at $pin"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [expr { ($side eq "-min" ? $early : $late) - $edge }]
}

# An output's check also credits the clock path that its launching register shares
# with the reference register, which only the timed path shows. Its delay is taken
# from the required time of the worst path, and settle_sdc.tcl then corrects it for
# the credit that the timer gives a plain delay.
set source [open $raw]
set sink [open $out.draft w]
set targets [open $out.required w]
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (-add_delay )?-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{([^ ]+)\}\]$}
set resolved 0
while { [gets $source line] >= 0 } {
  if { [string match "set_logic_dc *" $line] } {
    continue
  }
  if { [string match "*-reference_pin*" $line] } {
    if { ![regexp $pattern $line -> command delay clock side add pin port] } {
      error "write_sdc: unexpected form of a delay with a reference pin: $line"
    }
    if { $command eq "set_input_delay" } {
      set delay [expr { $delay + [input_latency $pin $clock $side] }]
    } else {
      set timed [port_required $port $clock $side]
      if { $timed eq {} } {
        error "write_sdc: no timed path to $port on $clock"
      }
      lassign $timed edge uncertainty required
      set delay [expr { $edge + $uncertainty - $required }]
      puts $targets [join [list $port $clock $side $required] "\t"]
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] %s %s-source_latency_included \[get_ports {%s}\]" \
      $command $delay $clock $side $add $port]
    incr resolved
  }
  puts $sink $line
  if { [string match "current_design *" $line] } {
    puts $sink "# Constraints of $level in mode $mode at the $corner corner, written by scripts/handoff/write_sdc.tcl from $sdc"
    puts $sink "set_units -time ps -capacitance fF"
    puts $sink "set_operating_conditions -analysis_type on_chip_variation"
  }
}
close $source
close $sink
close $targets
file delete $raw
puts "write_sdc: $level $mode $corner, $resolved port delays resolved"
