set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# The standard cells come first because the first library sets the time unit (ps).
set_thread_count 4
read_liberty {*}$::env(SYNTH_LIBS)

# The platform bars the thin cells, scan flops and clock gates. DFFHQx4 is barred as well
# because it has no scan twin, so every flop can later be swapped to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# WIRES
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layout_estimate -figures {derate 0.05 aim 0.9}

# DESIGN
set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# Registers keep their names, their polarity and their equal or constant twins, so that
# the equivalence checks against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The always-enabled leaf gate would otherwise be swept as a plain wire.
set leaf_gates [get_cells -hierarchical *u_gate_leaf.u_icg]
if {[llength $leaf_gates] > 0} {
  set_dont_touch $leaf_gates
}

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_cell_usage -flat > $out/cell_usage.txt

# SLACK BY CLOCK
# These are ideal clocks and wires by fan-out, before any buffering, so a wide net that
# placement will buffer shows here as a large miss. FLOW-040 in the log holds the
# estimate with buffers and wires.
set report [open $out/slack_by_clock.txt w]
puts $report "setup slack, ideal clocks, unbuffered nets"
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set worst 1e30
  set ends 0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack < 1e29} {
      incr ends
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$ends > 0} {
    puts $report [format "%-10s worst %8.1f ps over %d register inputs" $name $worst $ends]
  } else {
    puts $report [format "%-10s no timed register input" $name]
  }
}
set worst 1e30
foreach port [all_outputs] {
  set worst [expr {min($worst, [get_property $port slack_max])}]
}
puts $report [format "%-10s worst %8.1f ps" outputs $worst]
close $report

# CELL COUNTS
# Logic cells leave out buffers and ties, as the sign-off size check does.
array set count {total 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0 R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(total)
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
    incr count(macro)
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  incr count($vt)
  switch -glob $master {
    BUF*    { incr count(buffer) }
    HB*     { incr count(buffer) }
    TIE*    { incr count(tie) }
    DFF*    { incr count(flop) }
    ICG*    { incr count(clock_gate) }
  }
}
set logic [expr {$count(total) - $count(macro) - $count(buffer) - $count(tie)}]
set standard [expr {$count(total) - $count(macro)}]
set report [open $out/cell_counts.txt w]
puts $report "level $top"
puts $report "cells $standard"
puts $report "logic_cells $logic"
puts $report "flops $count(flop)"
puts $report "clock_gates $count(clock_gate)"
puts $report "buffers $count(buffer)"
puts $report "ties $count(tie)"
puts $report "macros $count(macro)"
foreach vt {R L SL} {
  puts $report [format "vt_%s %d %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $standard)}]]
}
close $report

# NETLIST
write_netlist -flat $out/$top.v
