source $::env(LAYOUT_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_bit $::env(SCAN_FIRST_BIT)

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc input_iterms { net } {
  set iterms {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A chain starts from the scan input's net, or from the output of the buffer
# that port buffering put on it.
proc chain_source_net { bterm } {
  set net [$bterm getNet]
  set loads [input_iterms $net]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# A chain ends on the scan output's buffer, or else on the port itself.
proc chain_sink { bterm } {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [is_buffer [$iterm getInst]] } {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

# The flop whose D a net reaches, through any buffers and inverters that repair
# put on the way.
# Master of the buffers that port buffering put on the outputs.
proc output_buffer_master { block } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] && [is_buffer [$iterm getInst]] } {
        return [[$iterm getInst] getMaster]
      }
    }
  }
  utl::error FLW 934 "No output port has a buffer to copy."
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc flop_behind { net } {
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D" } {
      return $inst
    }
  }
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match INV* [$master getName]] || [string match BUF* [$master getName]] } {
      set flop [flop_behind [[output_iterm $inst] getNet]]
      if { $flop ne "NULL" } {
        return $flop
      }
    }
  }
  return "NULL"
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second stage,
# so that its output reaches no other flop and no chain ends on it.
set units {}
set paired {}
foreach flop [scan_flops $block] {
  if { [string match $::env(SYNC_FIRST_STAGE) [$flop getName]] } {
    set second [flop_behind [[$flop findITerm QN] getNet]]
    if { $second eq "NULL" } {
      utl::error FLW 930 "No second stage behind the synchronizer flop [$flop getName]."
    }
    lappend units [list $flop $second]
    dict set paired [$second getName] 1
  }
}
set pairs [llength $units]
foreach flop [scan_flops $block] {
  if { ![string match $::env(SYNC_FIRST_STAGE) [$flop getName]] && ![dict exists $paired [$flop getName]] } {
    lappend units [list $flop]
  }
}

# CHAINS BY LOCATION
# The core is cut across the edge that holds the scan pins into as many strips
# as there are chains, each with the same number of flops. A chain runs away
# from that edge along one half of its strip and comes back along the other, so
# that both of its ends lie near the scan pins.
set scan_pin [[$block findBTerm "$::env(SCAN_IN_PORTS)\[$first_bit\]"] getBBox]
set die [$block getDieArea]
set distances [list \
  [list south [expr { [$scan_pin yMin] - [$die yMin] }]] [list north [expr { [$die yMax] - [$scan_pin yMax] }]] \
  [list west [expr { [$scan_pin xMin] - [$die xMin] }]] [list east [expr { [$die xMax] - [$scan_pin xMax] }]]]
set edge [lindex [lsort -integer -index 1 $distances] 0 0]
set cut [expr { $edge in {south north} ? 0 : 1 }]
set run [expr { 1 - $cut }]
set away [expr { $edge in {south west} ? "-increasing" : "-decreasing" }]
set back [expr { $edge in {south west} ? "-decreasing" : "-increasing" }]

set located {}
set flop_count 0
foreach unit $units {
  lassign [inst_center [lindex $unit 0]] x y
  lappend located [list $x $y $unit]
  incr flop_count [llength $unit]
}
set located [lsort -integer -index $cut $located]
set per_chain [expr { double($flop_count) / $chain_count }]

set strips {}
set strip {}
set taken 0
foreach entry $located {
  lappend strip $entry
  incr taken [llength [lindex $entry 2]]
  if { $taken >= [expr { $per_chain * ([llength $strips] + 1) }] && [llength $strips] < $chain_count - 1 } {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

set chain 0
foreach strip $strips {
  set half [expr { [llength $strip] / 2 }]
  set outward [lsort -integer $away -index $run [lrange $strip 0 [expr { $half - 1 }]]]
  set inward [lsort -integer $back -index $run [lrange $strip $half end]]
  set order {}
  foreach entry [concat $outward $inward] {
    lappend order {*}[lindex $entry 2]
  }

  # STITCH
  set bit [expr { $first_bit + $chain }]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORTS)\[$bit\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORTS)\[$bit\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 931 "No scan ports for chain $chain (bit $bit)."
  }
  set net [chain_source_net $scan_in]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${bit}_[$flop getName]"]
      $output connect $net
    }
  }

  # The scan output was tied low until now. Its tie cell goes once nothing else
  # uses it. Synthesis may share that tie with other pins, and the net then keeps
  # the port's name after the port has left it. It is renamed, because a netlist
  # written from the DEF would otherwise drive the port from the tie as well.
  set sink [chain_sink $scan_out]
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  if { $old_net ne "NULL" && [llength [input_iterms $old_net]] == 0 && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  } elseif { $old_net ne "NULL" && [$old_net getName] eq [$scan_out getName] } {
    $old_net rename "scan_tie_low_$bit"
  }

  # Port buffering ran while the scan outputs were still tied, so a chain that
  # ends on the port itself gets a buffer there now, of the kind that the other
  # outputs got.
  if { $sink eq $scan_out } {
    set buffer [odb::dbInst_create $block [output_buffer_master $block] "scan_out_buffer_$bit"]
    lassign [box_center [$scan_out getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    $scan_out disconnect
    $scan_out connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  utl::info FLW 932 "Chain $bit: [llength $order] flops."
  incr chain
}
utl::info FLW 933 "Stitched $flop_count flops into $chain_count chains, $pairs synchronizer pairs kept together."

# Within one instance every flop is clocked from ck_adc or ck_scan through one
# gate level, with all three domains balanced to one insertion target, so the
# chains take no lockup latches.

source $::env(LAYOUT_DIR)/scripts/scan_enable_tree.tcl

# Inputs that placement left on logic get their buffer back.
source $::env(LAYOUT_DIR)/scripts/port_buffers.tcl
