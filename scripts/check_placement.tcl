source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne "" } {
  source $::env(CHECK_DAMAGE)
}

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
# While the constraints are read, every object query that finds nothing is
# counted, unless it was asked to be quiet.
set unmatched {}
set queries { get_ports get_pins get_cells get_nets get_clocks get_lib_cells }
foreach query $queries {
  rename $query counted_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [counted_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
if { [catch { read_sdc $::env(CHECK_SDC) } message] } {
  fail "constraints stop: $message"
}
foreach query $queries {
  rename $query {}
  rename counted_$query $query
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set report [file join [file dirname $::env(CHECK_ODB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints -generated_clocks > $report
# Messages that the timer prints on the way, such as library notes, are not
# findings of the check.
set source [open $report]
set findings {}
foreach line [split [read $source] "\n"] {
  if { [string trim $line] ne "" && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line] } {
    lappend findings $line
  }
}
close $source
if { [llength $findings] > 0 } {
  foreach line [lrange $findings 0 19] {
    puts $line
  }
  fail "constraints leave endpoints or clocks open (see $report)"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED} } {
    fail "macro [$inst getName] is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] is not inside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
      && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if { [catch { check_placement -verbose } message] } {
  fail "placement is not legal: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail "supply grid of [$net getName]: $message"
    }
  }
}

if { $failures > 0 } {
  puts "check_placement $level: FAILED, $failures faults"
  exit 1
}
puts "check_placement $level: passed"
