source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set changes [open $::env(ECO_DIR)/connections.tsv w]
set used_spares [list]

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 980 "ECO: no instance $name in the 2.0 database."
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 981 "ECO: no net $name in the 2.0 database."
  }
  return $net
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Middle of the pins of the named nets
proc nets_center { names } {
  set x 0
  set y 0
  set count 0
  foreach name $names {
    foreach iterm [[find_net $name] getITerms] {
      lassign [center [$iterm getBBox]] pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 982 "ECO: nets $names have no pins."
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# SPARE QUERIES
# The nearest of the instances that match a pattern and that no earlier line has
# taken, with its distance
proc nearest_free { insts pattern x y } {
  set best ""
  set best_distance 0
  foreach inst $insts {
    set name [$inst getName]
    if { ![string match $pattern $name] || [lsearch -exact $::used_spares $name] >= 0 } {
      continue
    }
    lassign [center [$inst getBBox]] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The nearest free spare gate of a type to the pins of the nets that it joins
proc spare_gate { type near_nets } {
  lassign [nets_center $near_nets] x y
  set gates [list]
  foreach inst [$::block getInsts] {
    if { [string match ${type}_* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  lassign [nearest_free $gates spare_* $x $y] best best_distance
  if { $best eq "" } {
    utl::error FLW 983 "ECO: no free spare $type."
  }
  lappend ::used_spares [$best getName]
  puts "eco: spare [$best getName] ([[$best getMaster] getName]) for $near_nets,\
    [format %.1f [expr { $best_distance / 1000.0 }]] um from their pins"
  return [$best getName]
}

# The nearest free spare flop on the clock net of a register
proc spare_flop { register } {
  set clock [[[find_inst $register] findITerm CLK] getNet]
  lassign [center [[find_inst $register] getBBox]] x y
  set flops [lmap iterm [$clock getITerms] { $iterm getInst }]
  lassign [nearest_free $flops spare_*_flop* $x $y] best best_distance
  if { $best eq "" } {
    utl::error FLW 984 "ECO: no free spare flop on [$clock getName]."
  }
  lappend ::used_spares [$best getName]
  puts "eco: spare [$best getName] on [$clock getName],\
    [format %.1f [expr { $best_distance / 1000.0 }]] um from $register"
  return [$best getName]
}

# CONNECTIONS
# A pin leaves its net and joins another, which is made if it is new.
proc connect { inst_name pin net_name } {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 985 "ECO: $inst_name has no pin $pin."
  }
  set net [$::block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set old_name [expr { $old eq "NULL" ? "-" : [$old getName] }]
  # Spares are kept from repair by dont_touch, which also bars their rewiring.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if { $old ne "NULL" } {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  puts $::changes "$inst_name\t$pin\t$old_name\t$net_name"
}

# Net on a pin, for the lines that tap a spare flop's output
proc pin_net { inst_name pin } {
  return [[[[find_inst $inst_name] findITerm $pin] getNet] getName]
}

source $::env(ECO_CONNECTIONS)
close $changes

# SPARES LEFT
set free 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]
       && [lsearch -exact $used_spares [$inst getName]] < 0 } {
    incr free
  }
}
puts "eco: [llength $used_spares] spare cells used, $free free"
set spares [open $::env(ECO_DIR)/spares_used.txt w]
puts $spares [join $used_spares \n]
close $spares

write_def $::env(ECO_DIR)/connected.def
write_verilog $::env(ECO_DIR)/connected.v
