set level $::env(HANDOFF_LEVEL)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# Ports as {bit direction}, each view's set against the netlist's
proc compare_ports { view found wanted } {
  set missing {}
  set extra {}
  set turned {}
  dict for {bit direction} $wanted {
    if { ![dict exists $found $bit] } {
      lappend missing $bit
    } elseif { [dict get $found $bit] ne $direction } {
      lappend turned "$bit [dict get $found $bit]"
    }
  }
  dict for {bit direction} $found {
    if { ![dict exists $wanted $bit] } {
      lappend extra $bit
    }
  }
  foreach {list words} [list $missing "lacks netlist ports" $extra "has ports the netlist lacks" \
      $turned "gives other directions to"] {
    if { [llength $list] } {
      fail "$view $words: [lrange $list 0 9][expr { [llength $list] > 10 ? " and [expr { [llength $list] - 10 }] more" : "" }]"
    }
  }
  if { !([llength $missing] || [llength $extra] || [llength $turned]) } {
    puts "read_views: $view has the netlist's [dict size $wanted] ports"
  }
}

# NETLIST
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
if { [catch { read_verilog $::env(HANDOFF_NETLIST); link_design $level } message] } {
  puts "FAIL netlist [file tail $::env(HANDOFF_NETLIST)] does not read: $message"
  exit 1
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "read_views: netlist [file tail $::env(HANDOFF_NETLIST)], [dict size $ports] ports,\
  [llength [get_cells *]] instances"

# LEF
if { [catch { read_lef $::env(HANDOFF_VIEW_LEF) } message] } {
  fail "LEF [file tail $::env(HANDOFF_VIEW_LEF)] does not read: $message"
} else {
  set master [[ord::get_db] findMaster $level]
  if { $master eq "NULL" } {
    fail "LEF [file tail $::env(HANDOFF_VIEW_LEF)] has no macro $level"
  } else {
    if { [$master getType] ne "BLOCK" } {
      fail "LEF macro $level is of class [$master getType], not BLOCK"
    }
    set found {}
    foreach term [$master getMTerms] {
      if { [$term getSigType] in {POWER GROUND} } {
        continue
      }
      dict set found [$term getName] [string tolower [$term getIoType]]
    }
    compare_ports "LEF [file tail $::env(HANDOFF_VIEW_LEF)]" $found $ports
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "read_views: LEF size [expr { double([$master getWidth]) / $units }] by [expr { double([$master getHeight]) / $units }] um"
  }
}

# LIBERTY
foreach lib $::env(HANDOFF_VIEW_LIBS) {
  set name [file rootname [file tail $lib]]
  if { [catch { read_liberty $lib } message] } {
    fail "Liberty $name does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet $name/$level]
  if { [llength $cell] != 1 } {
    fail "Liberty $name has no cell $level"
    continue
  }
  set found {}
  set members [$cell liberty_port_iterator]
  while { [$members has_next] } {
    set port [$members next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    if { [$port is_bus] } {
      set bits [$port member_iterator]
      while { [$bits has_next] } {
        set bit [$bits next]
        dict set found [get_name $bit] [get_property $bit direction]
      }
      $bits finish
    } else {
      dict set found [get_name $port] [get_property $port direction]
    }
  }
  $members finish
  compare_ports "Liberty $name" $found $ports
}

if { $failures } {
  puts "read_views: $level FAIL, $failures views"
  exit 1
}
puts "read_views: $level PASS"
