# Scan twin of a plain flop master, or "" if it has none. The kit's scan flops
# keep the drive strength and the threshold flavour of the flop they replace.
proc scan_twin_name { master_name } {
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    return "SDFHx${drive}_ASAP7_75t_$flavour"
  }
  if { [regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    return "SDFLx${drive}_ASAP7_75t_$flavour"
  }
  return ""
}

proc is_scan_flop { inst } {
  return [expr { [[$inst getMaster] findMTerm SI] ne "NULL" }]
}

proc scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
