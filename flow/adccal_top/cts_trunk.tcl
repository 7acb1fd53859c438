source $::env(LAYOUT_DIR)/scripts/cts_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tool appends a number to each name that it is given.
proc trunk_buffer { name location args } {
  set inst [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -buffer_name $name \
    -net_name ${name}_net -location $location {*}$args]
  dict set ::trunk_buffers $name $inst
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK GATES
# Every clock gate of the top drives a whole tree or a forwarded clock, so each
# takes a stronger cell than synthesis chose.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
  }
}

# ROOT NET
# The clock mux drives the partitions' clock pins, the top's clock gates and the
# few registers that sit right at the root.
set mux [$block findInst $::env(CLOCK_MUX_INST)]
set root [output_net $mux]
set partition_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  set master_name [[$inst getMaster] getName]
  if { $master_name eq $::env(PARTITION_CELL) } {
    set box [$iterm getBBox]
    lappend partition_pins [list [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }] $name]
  } elseif { [string match ICG* $master_name] } {
    lappend gate_pins $name
  } else {
    lappend register_pins $name
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if { [llength $partition_pins] != 4 } {
  utl::error FLW 980 "The clock root reaches [llength $partition_pins] partition pins, not 4."
}

# TRUNK
set ::trunk_buffers {}
if { [info exists ::env(CLOCK_TRUNK_TCL)] } {
  source $::env(CLOCK_TRUNK_TCL)
} else {
  source $::env(LAYOUT_DIR)/adccal_top/cts_trunk_row.tcl
}

# Repair and the tree builder keep the trunk as it stands.
dict for { name inst } $::trunk_buffers {
  if { $name ni { clock_gates clock_registers } } {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[output_net $inst] getName]]
  }
}

# BUFFER MACRO CLOCKS
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers. Their clock pins leave the net here and come back on buffers
# of their own once the tree is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BUFFER_MACRO_CELL) } {
    continue
  }
  foreach pin_name { wclk rclk } {
    set iterm [$inst findITerm $pin_name]
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREES BELOW THE TRUNK
# The tree builder works only on the nets below the trunk. The gates stand
# together beside the middle of the trunk and take their branch buffer directly.
set tree_nets [list [[output_net [dict get $::trunk_buffers clock_registers]] getName]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [output_net $inst]
    set registers 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] in { CLK wclk rclk } } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend tree_nets [$net getName]
    }
  }
}
utl::info FLW 981 "Trunk to [llength $pin_names] partition pins, tree nets: $tree_nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
