source [file join [file dirname [info script]] session.tcl]

# CONSTRAINTS
# The committed file is read as sign-off reads it. The hand-off file is read as an
# integrator would, with no mode variable and no helper in the session.
set sdc $::env(HANDOFF_SDC)
if { $::env(HANDOFF_CONSTRAINTS) eq "committed" } {
  read_committed_sdc $sdc $::env(HANDOFF_MODE)
} else {
  if { [info commands at_mean_arrival] ne "" || [info exists ::env(SIGNOFF_MODE)] } {
    error "sdc_timing: the session already holds the helper or the mode variable"
  }
  read_sdc $sdc
}
read_parasitics

# ENDPOINTS
# The worst path to every endpoint in every path group, setup side and hold side.
set table [open $::env(HANDOFF_OUT) w]
puts $table "side\trole\tlaunch\tcapture\tendpoint\tstartpoint\tslack_ps"
foreach side {max min} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr { $launch in {"" NULL} ? "-" : [get_name $launch] }]
    set capture [expr { $capture in {"" NULL} ? "-" : [get_name $capture] }]
    puts $table [join [list $side [$path check_role] $launch $capture \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [format %.4f [get_property $path slack]]] "\t"]
    incr count
  }
  puts "sdc_timing: $side, $count endpoints"
}

# UNCONSTRAINED ENDPOINTS
set text [report_text { check_setup -unconstrained_endpoints -verbose }]
foreach line [split $text "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> pin] } {
    puts $table "none\tunconstrained\t-\t-\t$pin\t-\t-"
  }
}
close $table
