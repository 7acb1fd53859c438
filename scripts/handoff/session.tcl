proc report_text { command } {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# LAYOUT AND LIBRARIES
# One corner a session, as sign-off times it. The layout is read from its DEF, since
# this timer can't read the router's database.
set level $::env(HANDOFF_LEVEL)
suppress_message STA 1212
suppress_message STA 1521
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
# The constraints are in ps and fF, which the first library read must set.
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  error "session: the first library read does not set ps as the time unit"
}
read_def $::env(HANDOFF_DEF)
set block_name [[ord::get_db_block] getName]
if { $block_name ne $level } {
  error "session: the DEF holds $block_name, not $level"
}

# Parasitics of another layout would leave nets bare, with warnings only. A driver
# without them passes only where nothing loads its net (an unread input, a spare tie).
proc read_parasitics {} {
  read_spef $::env(HANDOFF_SPEF)
  set text [report_text { report_parasitic_annotation -report_unannotated }]
  if { ![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated} $text -> listed partial] } {
    error "session: cannot read the parasitic annotation"
  }
  set bare 0
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if { $name eq "" } {
      continue
    }
    set driver [get_pins -quiet $name]
    if { [llength $driver] } {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $net] == 0 || [llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
      incr bare
    }
  }
  if { $bare + $partial > 0 } {
    error "session: $bare loaded nets without parasitics and $partial with some, from $::env(HANDOFF_SPEF)"
  }
}
read_parasitics

# CLOCK GATES
# The timer keeps only the clock gate's conditional arc, which passes no rising edge
# once the enable or the test enable is held, by a tie cell or by the mode. The ck_adc
# leaves, the divider gates in shift and the functional gates in shift would then
# lose their registers' clock before the constraints measure its arrival. Both
# enables are freed, which restores the unconditional arc. The partitions inside the
# top are timing views, so only the level's own gates are found.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
  -filter "name == ENA || name == SE"]
if { [llength $gate_enables] == 0 } {
  error "session: no clock gate in $level"
}
set_logic_dc $gate_enables

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# OUTPUT REQUIREMENTS
# The required time of the worst path to an output port on one clock, with the
# capture edge and the uncertainty that it holds; empty where no path is timed.
proc port_required { port clock side } {
  set path_delay [expr { $side eq "-max" ? "max" : "min" }]
  set text [report_text {
    report_checks -to [get_ports $port] -path_delay $path_delay -path_group $clock -format full -digits 6
  }]
  set target [string range $text [string first "data arrival time" $text] end]
  if { ![regexp "(?n)^\\s*\\S+\\s+(-?\[0-9.\]+)\\s+clock $clock \\(rise edge\\)" $target -> edge]
    || ![regexp {(?n)^\s*(-?[0-9.]+)\s+data required time} $target -> required] } {
    return {}
  }
  set uncertainty 0
  regexp {(?n)^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $target -> uncertainty
  return [list $edge $uncertainty $required]
}

# COMMITTED CONSTRAINTS
# Read as sign-off reads them: the mode by its variable, the tree built, from the
# project's root, with every real clock propagated.
proc read_committed_sdc { sdc mode } {
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(HANDOFF_ROOT)
  uplevel #0 [list source $sdc]
  cd $here
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
}
