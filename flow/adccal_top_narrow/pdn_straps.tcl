# Over the crossing spans, the straps drawn must be those that the pin plan kept
# its tracks clear of.
source $::env(LAYOUT_DIR)/adccal_top_narrow/geometry.tcl

set geometry [narrow_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drawn {}
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" } {
        continue
      }
      lappend drawn [format "%.3f %.3f %s" [expr { double([$box xMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] $net_name]
    }
  }
}
set planned {}
foreach strap [m7_straps $geometry] {
  lassign $strap west east net_name
  lappend planned [format "%.3f %.3f %s" $west $east $net_name]
}
proc over_spans { straps spans } {
  set kept {}
  foreach strap $straps {
    lassign $strap west east
    foreach span $spans {
      if { $east > [lindex $span 0] - 1.0 && $west < [lindex $span 1] + 1.0 } {
        lappend kept $strap
        break
      }
    }
  }
  return $kept
}
set spans [crossing_spans $geometry]
set drawn [over_spans [lsort -unique $drawn] $spans]
set planned [over_spans $planned $spans]
set extra [lmap strap $drawn { expr { $strap in $planned ? [continue] : $strap } }]
set missing [lmap strap $planned { expr { $strap in $drawn ? [continue] : $strap } }]
if { [llength $extra] + [llength $missing] > 0 } {
  utl::error FLW 968 "M7 straps drawn ([llength $drawn]) differ from the plan ([llength $planned]), not planned: $extra, not drawn: $missing"
}
utl::info FLW 969 "[llength $drawn] M7 straps over the crossing spans as planned."
