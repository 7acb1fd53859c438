# Expect: FAIL no spare group in region column 0 row 3
set block [ord::get_db_block]
set core [$block getCoreArea]
set groups {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
    dict lappend groups $group $inst
  }
}

# Every group whose middle lies in the north-west eighth of the core goes, and the
# scan chain is joined across each of its flops.
dict for { group members } $groups {
  set x 0
  set y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  if { $x / [llength $members] >= [$core xMin] + [$core dx] / 2
    || $y / [llength $members] < [$core yMin] + 3 * [$core dy] / 4 } {
    continue
  }
  foreach inst $members {
    $inst setDoNotTouch 0
    if { [$inst findITerm SI] ne "NULL" } {
      set scan_net [[$inst findITerm SI] getNet]
      set out_net [[$inst findITerm QN] getNet]
      foreach iterm [$out_net getITerms] {
        if { [$iterm getInst] ne $inst } {
          $iterm disconnect
          $iterm connect $scan_net
        }
      }
      foreach bterm [$out_net getBTerms] {
        $bterm disconnect
        $bterm connect $scan_net
      }
    }
  }
  set tie_net [$block findNet ${group}_tie_low]
  $tie_net setDoNotTouch 0
  foreach inst $members {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $tie_net
}
