set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The constraints name the clocks of the built tree. The arrivals are measured
# in the functional mode, because test_mode and scan_en, which the flow leaves
# free, would otherwise carry data arrivals of ck_div4 through the clock gates.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $::env(LAYOUT_DIR)/adccal_top/cts_arrivals.tcl

# DELAY CHAINS
# A branch is delayed by buffers put in one after another ahead of its input
# pins. One buffer's delay is measured first, then the rest go in, then the last
# error is taken out. Less than half a buffer is left as it is.
proc delay_branch { inputs sinks clock target } {
  set cell $::env(CLOCK_DELAY_CELL)
  set location [pin_place [lindex $inputs 0]]
  set input_net [get_nets -of_objects [get_pins [lindex $inputs 0]]]
  unset_dont_touch $input_net
  set added 0
  set step 0.0
  for { set round 0 } { $round < 3 } { incr round } {
    estimate_parasitics -placement
    set before [mean_arrival $sinks $clock]
    set missing [expr { $target - $before }]
    if { $step == 0.0 } {
      if { $missing < 12.0 } {
        break
      }
      set first [insert_buffer -buffer_cell $cell -load_pins $inputs -location $location \
        -buffer_name clock_delay -net_name clock_delay]
      set inputs [list [$first getName]/A]
      incr added
      estimate_parasitics -placement
      set step [expr { [mean_arrival $sinks $clock] - $before }]
      set missing [expr { $missing - $step }]
    }
    set count [expr { int(floor($missing / $step + 0.5)) }]
    if { $count <= 0 } {
      break
    }
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $cell -load_pins $inputs -location $location -buffer_name clock_delay \
        -net_name clock_delay
      incr added
    }
  }
  if { [get_property $input_net name] in $::trunk_nets } {
    set_dont_touch $input_net
  }
  return $added
}

# Nets of the trunk stay dont_touch after a delay chain is put on them.
set ::trunk_nets {}
foreach pattern { clock_root* clock_west* clock_middle* clock_pair_* } {
  foreach cell [get_cells -quiet $pattern] {
    lappend ::trunk_nets [get_name [get_nets -of_objects [get_pins [get_name $cell]/Y]]]
  }
}

# GATE ROOTS
# A clock gate is a weak driver. Each gate with a tree gets a strong buffer
# right behind it, which drives the tree, the macros and any gate below.
set gate_roots {}
set root_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [driver_net $inst]
  if { [lsearch -glob [clock_sinks $net] */CLK] < 0 } {
    continue
  }
  set root_buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [$net getName] \
    -location [pin_place [$inst getName]/GCLK] -buffer_name clock_gate_root -net_name clock_gate_root]
  dict set gate_roots [$net getName] [driver_net $root_buffer]
  dict set gate_roots [$inst getName] [driver_net $root_buffer]
  dict set root_gates [[driver_net $root_buffer] getName] [$inst getName]
}

# MACRO CLOCKS
# The macros' clock pins come back on the root net of their gate's tree. Each pin
# gets a buffer of its own, because a macro's clock pin is a heavy load, and each
# column's four buffers hang on one buffer in the column's pin channel.
set column_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  regexp $::env(BUFFER_MACRO_INDEX) $inst_name -> group index
  set root [dict get $gate_roots $net_name]
  set net_name [$root getName]
  [$inst findITerm $pin_name] connect $root
  set leaf [insert_buffer -buffer_cell $::env(CLOCK_MACRO_CELL) -load_pins [list $inst_name/$pin_name] \
    -location [pin_place $inst_name/$pin_name] -buffer_name clock_${pin_name}_leaf -net_name clock_${pin_name}_leaf]
  dict lappend column_pins "$pin_name $group $net_name" [$leaf getName]/A
  dict lappend macro_pins $net_name $inst_name/$pin_name
}
set column_inputs {}
dict for { key pins } $column_pins {
  lassign $key pin_name group net_name
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_place $pin] pin_x pin_y
    set x [expr { $x + $pin_x / [llength $pins] }]
    set y [expr { $y + $pin_y / [llength $pins] }]
  }
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_MACRO_CELL) -load_pins $pins \
    -location [list $x $y] -buffer_name clock_${pin_name}_$group -net_name clock_${pin_name}_$group]
  dict lappend column_inputs $net_name [$buffer getName]/A
}

# The column buffers hang on the gate's root buffer like the partitions on the
# trunk, through one buffer between each pair of columns.
set macro_drivers {}
dict for { net_name inputs } $column_inputs {
  set places {}
  foreach input $inputs {
    lappend places [concat [pin_place $input] [list $input]]
  }
  set places [lsort -real -index 0 $places]
  set pair_inputs {}
  foreach { west east } $places {
    set x [expr { ([lindex $west 0] + [lindex $east 0]) / 2 }]
    set y [expr { ([lindex $west 1] + [lindex $east 1]) / 2 }]
    set pair [insert_buffer -buffer_cell $::env(CLOCK_MACRO_CELL) -location [list $x $y] \
      -load_pins [list [lindex $west 2] [lindex $east 2]] -buffer_name clock_columns -net_name clock_columns]
    lappend pair_inputs [$pair getName]/A
  }
  dict set macro_drivers [dict get $root_gates $net_name] $pair_inputs
}

# The aligner's gate leaves the leaves of the ck_div4 tree for its root, so that
# its own tree is not stacked on a whole ck_div4 tree.
set div4_root [dict get $gate_roots $::env(CLOCK_DIV4_GATE)]
set aligner_gate [$block findInst $::env(CLOCK_ALIGNER_GATE)]
set aligner_clock [$aligner_gate findITerm CLK]
$aligner_clock disconnect
$aligner_clock connect $div4_root

# REPAIR FIRST
# Long clock wires, such as those from the branch buffers to distant gates, get
# their buffers now, so that the balance below already counts them.
repair_design_helper

# MACROS AGAINST REGISTERS
# Below a gate with macros, the earlier of its registers and its macros is
# delayed to the later.
estimate_parasitics -placement
dict for { gate_name macro_inputs } $macro_drivers {
  set root [dict get $gate_roots $gate_name]
  set macro_sinks [dict get $macro_pins [$root getName]]
  set register_inputs {}
  set register_sinks {}
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] || [pin_name $iterm] in $macro_inputs } {
      continue
    }
    lappend register_inputs [pin_name $iterm]
  }
  foreach sink [clock_sinks $root] {
    if { [string match */CLK $sink] && ![string match ICG* [[[[$block findITerm $sink] getInst] getMaster] getName]] } {
      lappend register_sinks $sink
    }
  }
  set clock [expr { [string match *div2* $gate_name] ? "ck_div2" : "ck_div4" }]
  set macro_arrival [mean_arrival $macro_sinks $clock]
  set register_arrival [mean_arrival $register_sinks $clock]
  if { $macro_arrival > $register_arrival } {
    set added [delay_branch $register_inputs $register_sinks $clock $macro_arrival]
  } else {
    set added [delay_branch $macro_inputs $macro_sinks $clock $register_arrival]
  }
  utl::info FLW 996 [format "%s: macros at %.1f ps, registers at %.1f ps, %d delay buffers" $gate_name \
    $macro_arrival $register_arrival $added]
}

# GATES AND ROOT REGISTERS
# Each of the top's clock gates and the group of registers at the root is a
# branch, measured over the registers below it.
set branches {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks {}
  foreach sink [clock_sinks [driver_net $inst]] {
    set sink_master [[[$block findITerm $sink] getInst] getMaster]
    if { [string match */CLK $sink] && ![string match ICG* [$sink_master getName]] } {
      lappend sinks $sink
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  if { [string match *div2* [$inst getName]] } {
    set clock ck_div2
  } elseif { [string match *div4* [$inst getName]] || [$inst getName] eq $::env(CLOCK_ALIGNER_GATE) } {
    set clock ck_div4
  } else {
    set clock ck_adc
  }
  lappend branches [list [$inst getName]/CLK $sinks $clock]
}
estimate_parasitics -placement
set register_buffer [lindex [get_cells clock_registers*] 0]
set register_sinks [clock_sinks [driver_net [$block findInst [get_name $register_buffer]]]]
lappend branches [list [get_name $register_buffer]/A $register_sinks ck_adc]

# TARGET
# Every branch ends where the partitions' registers are clocked. Where a branch
# is later than that already, the partitions' own trunk branches are delayed
# instead.
estimate_parasitics -placement
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) } {
    lappend partition_pins [$inst getName]/ck_adc
  }
}
set view_insertion [view_insertion [lindex $partition_pins 0]]
set partition_arrival [expr { [mean_arrival $partition_pins ck_adc] + $view_insertion }]
set latest $partition_arrival
foreach branch $branches {
  lassign $branch input sinks clock
  set arrival [mean_arrival $sinks $clock]
  utl::info FLW 995 [format "%s: %d sinks at %.1f ps" $input [llength $sinks] $arrival]
  set latest [expr { max($latest, $arrival) }]
}
set target $latest
utl::info FLW 991 [format "Partition registers at %.1f ps (view %.1f ps), latest branch %.1f ps." \
  $partition_arrival $view_insertion $latest]

if { $target > $partition_arrival + 2.0 } {
  foreach pair [get_cells clock_pair_*] {
    set pair_inst [$block findInst [get_name $pair]]
    set trunk_net [[$pair_inst findITerm A] getNet]
    set pins {}
    foreach iterm [[driver_net $pair_inst] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend pins [pin_name $iterm]
      }
    }
    unset_dont_touch [list $pair [get_nets [$trunk_net getName]]]
    set added [delay_branch [list [get_name $pair]/A] $pins ck_adc [expr { $target - $view_insertion }]]
    set_dont_touch [list $pair [get_nets [$trunk_net getName]]]
    utl::info FLW 992 "[get_name $pair]: $added delay buffers"
  }
}
foreach branch $branches {
  lassign $branch input sinks clock
  set added [delay_branch [list $input] $sinks $clock $target]
  utl::info FLW 993 [format "%s: %d delay buffers, %d sinks at %.1f ps" $input $added [llength $sinks] \
    [mean_arrival $sinks $clock]]
}
# FORWARDED CLOCKS
# Each forwarded clock leaves its port at the mean arrival of the ck_div4
# registers, so that a partner timing from it sees the port budgets as written.
estimate_parasitics -placement
set div4_sinks {}
foreach branch $branches {
  lassign $branch input sinks clock
  if { $clock eq "ck_div4" } {
    set div4_sinks [concat $div4_sinks $sinks]
  }
}
set div4_mean [mean_arrival $div4_sinks ck_div4]
foreach port $::env(CLOCK_FORWARD_PORTS) {
  set port_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
  set gate [[[[$port_buffer getInst] findITerm A] getNet] getFirstOutput]
  set added [delay_branch [list [[$gate getInst] getName]/CLK] [list $port] $port $div4_mean]
  utl::info FLW 997 [format "%s: %d delay buffers, at %.1f ps against %.1f ps" $port $added \
    [clock_arrival $port $port] $div4_mean]
}

estimate_parasitics -placement
utl::info FLW 994 [format "Partition registers at %.1f ps, target %.1f ps." \
  [expr { [mean_arrival $partition_pins ck_adc] + $view_insertion }] $target]

unset_case_analysis [get_ports {test_mode scan_en}]

# The balanced branches stay as they are. Later repair would otherwise put
# buffers on their longer wires and undo the balance.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match clock_* [$inst getName]] || [string match ICG* $master_name] } {
    set net [driver_net $inst]
    if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

source $::env(LAYOUT_DIR)/scripts/cts_repair.tcl
