source $::env(LAYOUT_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if { $scan_enable eq "NULL" } {
  utl::error FLW 901 "No net for the scan enable port $::env(SCAN_ENABLE_PORT)."
}

# SWAP FLOPS
# A master swap needs equal pin lists, so each flop is rebuilt under its own name
# with its nets moved across. Scan inputs stay open until the chains are stitched.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [is_scan_flop $inst] } {
    continue
  }
  set twin_name [scan_twin_name [$master getName]]
  if { $twin_name eq "" } {
    if { ![string match ICG* [$master getName]] } {
      lappend plain "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."

# A flop without a scan twin would leave a hole in a chain.
if { [llength $plain] > 0 } {
  utl::error FLW 903 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
