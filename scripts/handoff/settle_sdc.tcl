source [file join [file dirname [info script]] session.tcl]

# DRAFT
# Read as an integrator reads it, with no helper and no mode variable.
set out $::env(HANDOFF_OUT)
read_sdc $out.draft
read_parasitics

# OUTPUT DELAYS
# Each output's required time here is brought to sign-off's, which the first session
# recorded. The difference is the clock-path credit that differs between a reference
# pin and a plain delay.
set wanted {}
set targets [open $out.required]
while { [gets $targets line] >= 0 } {
  lassign [split $line "\t"] port clock side required
  set timed [port_required $port $clock $side]
  if { $timed eq {} } {
    error "settle_sdc: no timed path to $port on $clock"
  }
  dict set wanted [list $port $clock $side] [expr { [lindex $timed 2] - $required }]
}
close $targets

set source [open $out.draft]
set sink [open $out w]
set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*-source_latency_included \[get_ports \{([^ ]+)\}\])$}
set settled 0
set largest 0.0
while { [gets $source line] >= 0 } {
  if { [regexp $pattern $line -> delay clock side rest port] && [dict exists $wanted [list $port $clock $side]] } {
    set correction [dict get $wanted [list $port $clock $side]]
    set largest [expr { max($largest, abs($correction)) }]
    set line [format "set_output_delay %.4f -clock \[get_clocks {%s}\] %s %s" \
      [expr { $delay + $correction }] $clock $side $rest]
    dict unset wanted [list $port $clock $side]
    incr settled
  }
  puts $sink $line
}
close $source
close $sink
if { [dict size $wanted] } {
  error "settle_sdc: [dict size $wanted] output delays not found in the draft"
}
file delete $out.draft $out.required
puts "settle_sdc: $settled output delays settled, largest correction [format %.1f $largest] ps"
