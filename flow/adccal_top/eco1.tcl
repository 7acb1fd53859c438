source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# ROUTING SETTINGS OF THE FLOW
# The incremental global route starts from the whole routed top, so that only the
# nets changed below are routed again.
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_DIR)/eco.txt w]
source $::env(ECO_PATCH)

proc note { text } {
  puts $::report $text
  puts "eco: $text"
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 971 "ECO: no net $name in the start database."
  }
  return $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# START STATE
# Every cell but filler, with its place, for the check at the end. Filler is kept by
# row, so that it can be taken out only where a new cell goes.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set start_places [dict create]
set filler_rows [dict create]
foreach inst [$block getInsts] {
  if { [string match FILLER* [$inst getName]] } {
    set box [$inst getBBox]
    dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    continue
  }
  dict set start_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
note "start cells, filler aside: [dict size $start_places]"
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# NETS OF THE PATCH
# A net is either one of the start database, a new one, or a constant.
set new_nets [dict create]
proc patch_net { kind name } {
  switch $kind {
    old {
      return [find_net $name]
    }
    new {
      if { ![dict exists $::new_nets $name] } {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    default {
      utl::error FLW 972 "ECO: constant $kind $name is not handled."
    }
  }
}

# Changed nets: their wires are taken out and laid again.
set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# SWEEP
# Logic cells of the start that lose their function.
set removed_places {}
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      touch $net
    }
  }
  lappend removed_places [inst_center $inst]
  note "removed [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# CUT POINTS
# The loads of each cut net move to the new net that replaces it. The new gate that
# reads the cut net is connected afterwards.
set cut_places [dict create]
foreach rewire $eco_rewires {
  lassign $rewire old_name target
  set old_net [find_net $old_name]
  set new_net [patch_net {*}$target]
  set driver [$old_net getFirstOutput]
  if { $driver ne "NULL" } {
    dict set cut_places [$new_net getName] [inst_center [$driver getInst]]
  }
  foreach iterm [$old_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  touch $old_net
  touch $new_net
  note "cut [$old_net getName] -> [$new_net getName]"
}

# NEW CELLS
set added {}
foreach item $eco_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 973 "ECO: no cell $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin target } $pins {
    set net [patch_net {*}$target]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# NEW REGISTERS
# Each is the scan twin of its reference flop, placed by the decoder registers that
# feed it. It takes the ck_div4 leaf and scan enable of the nearest decoder register,
# and goes into that register's chain right after it.
source $::env(SCAN_CELLS_TCL)
set new_registers {}
foreach item $eco_registers {
  lassign $item name master_name outputs
  set scan_master [$db findMaster [scan_twin_name $master_name]]
  if { $scan_master eq "NULL" } {
    utl::error FLW 974 "ECO: no scan twin of $master_name."
  }
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin target } $outputs {
    [$inst findITerm $pin] connect [patch_net {*}$target]
  }
  lappend new_registers $inst
}

# CHANGED SINKS
foreach item $eco_sinks {
  lassign $item name pin target
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if { $old_net ne "NULL" } {
    touch $old_net
    $iterm disconnect
  }
  set net [patch_net {*}$target]
  $iterm connect $net
  touch $net
}

# REGISTER PLACE, CLOCK AND CHAIN
proc mean_place { points } {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc fanin_places { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && ![string match $::env(ECO_PREFIX)* [[$driver getInst] getName]] } {
      lappend points [inst_center [$driver getInst]]
    }
  }
  return $points
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Decoder registers whose scan successor reads their output directly
proc chain_successor { flop } {
  set net [[$flop findITerm QN] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  return ""
}

set decoder_flops {}
foreach inst [$block getInsts] {
  if { [string match $::env(ECO_CLOCK_SOURCE) [$inst getName]] && [is_scan_flop $inst]
       && [lsearch $new_registers $inst] < 0 && [chain_successor $inst] ne "" } {
    lappend decoder_flops $inst
  }
}
if { [llength $decoder_flops] == 0 } {
  utl::error FLW 977 "ECO: no register matches $::env(ECO_CLOCK_SOURCE)."
}

set places [dict create]
foreach inst $new_registers {
  # The D input's cone is the decoder's, so the register goes where its inputs are.
  set points {}
  foreach cell $added {
    set y_net [[$cell findITerm Y] getNet]
    if { $y_net ne "NULL" && [[$inst findITerm D] getNet] eq $y_net } {
      set points [fanin_places $cell]
    }
  }
  if { [llength $points] == 0 } {
    foreach flop $decoder_flops {
      lappend points [inst_center $flop]
    }
  }
  set target [mean_place $points]
  set nearest ""
  foreach flop $decoder_flops {
    if { $nearest eq "" || [distance [inst_center $flop] $target] < [distance [inst_center $nearest] $target] } {
      set nearest $flop
    }
  }
  dict set places [$inst getName] $target

  # Clock and scan enable of the nearest decoder register
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }

  # Into the chain after the nearest register: its scan successor now reads the new
  # register's output.
  set chain_net [[$nearest findITerm QN] getNet]
  set successor [chain_successor $nearest]
  [$inst findITerm SI] connect $chain_net
  set output_net [[$inst findITerm QN] getNet]
  $successor disconnect
  $successor connect $output_net
  touch $chain_net
  touch $output_net
  note "register [$inst getName] [[$inst getMaster] getName] clocked from [[[$nearest findITerm CLK] getNet] getName] after [$nearest getName] in its chain"
}

# Start cells and filler are locked while new cells are legalized, then given back
# their status.
proc lock_start_cells { lock } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [string match FILLER* $name] } {
      $inst setPlacementStatus [expr { $lock ? "LOCKED" : "PLACED" }]
      continue
    }
    if { ![dict exists $::start_places $name] } {
      continue
    }
    set status [lindex [dict get $::start_places $name] 3]
    if { $status in {FIRM LOCKED COVER} } {
      continue
    }
    $inst setPlacementStatus [expr { $lock ? "LOCKED" : $status }]
  }
}

# A start on the rows' site grid, so that the filler of its row can be found
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_grid { x y } {
  lassign $::row_origin x0 y0
  set x [expr { $x0 + round(double($x - $x0) / $::site_width) * $::site_width }]
  set y [expr { $y0 + round(double($y - $y0) / $::row_height) * $::row_height }]
  return [list $x $y]
}

# Filler under a new cell's start, widened by a few sites and one row each way, is
# taken out so that the cell can be legalized there. The rest of the filler stays.
set filler_removed 0
proc clear_filler { inst } {
  set box [$inst getBBox]
  set row_height [[$inst getMaster] getHeight]
  set margin [expr { 10 * $::site_width }]
  set x_min [expr { [$box xMin] - $margin }]
  set x_max [expr { [$box xMax] + $margin }]
  foreach row [list [expr { [$box yMin] - $row_height }] [$box yMin] [expr { [$box yMin] + $row_height }]] {
    if { ![dict exists $::filler_rows $row] } {
      continue
    }
    set kept {}
    foreach filler [dict get $::filler_rows $row] {
      lassign $filler left right name
      if { $right > $x_min && $left < $x_max } {
        set filler_inst [$::block findInst $name]
        if { $filler_inst ne "NULL" } {
          odb::dbInst_destroy $filler_inst
          incr ::filler_removed
        }
      } else {
        lappend kept $filler
      }
    }
    dict set ::filler_rows $row $kept
  }
}

# PLACE
# New cells start where their inputs and loads are, and only they are legalized:
# every start cell is locked meanwhile.
proc connected_places { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if { $owner eq $inst } {
        continue
      }
      if { [dict exists $::start_places [$owner getName]] } {
        lappend points [inst_center $owner]
      } elseif { [dict exists $::places [$owner getName]] } {
        lappend points [dict get $::places [$owner getName]]
      }
    }
  }
  return $points
}

# A chain of new cells is placed from its ends inwards, one pass at a time.
set unplaced {}
foreach inst [concat $new_registers $added] {
  if { ![dict exists $places [$inst getName]] } {
    lappend unplaced $inst
  }
}
while { [llength $unplaced] > 0 } {
  set left {}
  foreach inst $unplaced {
    set out_net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set out_net [$iterm getNet]
      }
    }
    if { $out_net ne "" && [dict exists $cut_places [$out_net getName]] } {
      dict set places [$inst getName] [dict get $cut_places [$out_net getName]]
      continue
    }
    set points [connected_places $inst]
    if { [llength $points] == 0 } {
      lappend left $inst
      continue
    }
    dict set places [$inst getName] [mean_place $points]
  }
  if { [llength $left] == [llength $unplaced] } {
    utl::error FLW 975 "ECO: [llength $left] new cells have no placed neighbour."
  }
  set unplaced $left
}

lock_start_cells 1
foreach inst [concat $new_registers $added] {
  lassign [dict get $places [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation {*}[on_grid [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]]
  $inst setPlacementStatus PLACED
  clear_filler $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
lock_start_cells 0
foreach inst [concat $new_registers $added] {
  lassign [dict get $places [$inst getName]] x y
  set center [inst_center $inst]
  note [format "placed %s %s at (%.2f, %.2f), %.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr { [lindex $center 0] / double($dbu) }] \
    [expr { [lindex $center 1] / double($dbu) }] [expr { [distance $center [list $x $y]] / double($dbu) }]]
}

# ELECTRICAL REPAIR OF THE CHANGED NETS
# The hold register's output runs from the decoder to all four lanes. Only the nets
# that the change touched are repaired, and no start cell is resized.
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  if { [dict exists $start_places [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $touched [$net getName]] } {
    $net setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
lock_start_cells 1
repair_design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if { ![$net isSpecial] && ![dict exists $start_nets [$net getName]] } {
    touch $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] && ![string match FILLER* $name]
       && [$inst getPlacementStatus] ne "LOCKED" && [lsearch [concat $new_registers $added] $inst] < 0 } {
    $inst setLocation {*}[on_grid {*}[$inst getLocation]]
    clear_filler $inst
  }
}
detailed_placement
lock_start_cells 0
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_DIR)/electrical_placed.txt
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] && ![string match FILLER* $name] && [lsearch $new_registers $inst] < 0 } {
    lappend added $inst
  }
}

# ROUTE
# The changed nets lose their wires, and the router lays them again from the
# incremental global route.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
note "nets rerouted: [llength [dict keys $touched]]"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# FILL
# Only the sites freed above and those of the removed cells are empty.
filler_placement $::env(FILL_CELLS)
global_connect
note "filler taken out: $filler_removed"

# START CELLS
# No start cell may have moved or changed, and the removed ones are listed above.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    continue
  }
  lassign [dict get $start_places $name] master location orient
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    incr moved
    note "moved $name"
  }
  if { [$inst getMaster] ne $master } {
    incr resized
    note "resized $name"
  }
}
note "cells added: [expr { [llength $added] + [llength $new_registers] }]"
note "cells removed: [llength $eco_removed]"
note "cells moved: $moved"
note "cells resized: $resized"
close $report
if { $moved > 0 } {
  utl::error FLW 976 "ECO: $moved start cells moved."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
