# SCAN ENABLE TREE
# The scan enable reaches every scan flop. Its pins are cut by location into
# clusters of at most SCAN_ENABLE_FANOUT, each driven by a buffer at its centre,
# and those buffers again into groups under one buffer each.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_master [$db findMaster $::env(SCAN_ENABLE_LEAF_CELL)]
set group_master [$db findMaster $::env(SCAN_ENABLE_GROUP_CELL)]

# Cuts points {x y item} at the median of the longer side until each part holds
# at most size of them.
proc cluster_points { points size } {
  if { [llength $points] <= $size } {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [cluster_points [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [cluster_points [lrange $sorted $half end] $size]]
}

proc centroid { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# A buffer at the centre of its loads, driving them from a net of its own.
proc drive_cluster { block master name points input_net } {
  lassign [centroid $points] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return [list $x $y [$buffer findITerm A]]
}

# Buffers and inverter pairs that placement already put on the net are taken
# out, so that the tree below the port buffer is built once, from the flops'
# places.
proc loads_below { net inverted } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match BUF* $master_name] || [string match INV* $master_name] } {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[loads_below $output [expr { $inverted ^ [string match INV* $master_name] }]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif { $inverted } {
      utl::error FLW 941 "[$inst getName] takes the scan enable inverted."
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set root [$block findNet $::env(SCAN_ENABLE_PORT)]
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set root [[[$iterm getInst] findITerm Y] getNet]
  }
}

set loads {}
foreach iterm [loads_below $root 0] {
  lassign [inst_center [$iterm getInst]] x y
  lappend loads [list $x $y $iterm]
}

set leaves {}
set index 0
foreach cluster [cluster_points $loads $fanout] {
  lappend leaves [drive_cluster $block $leaf_master "scan_enable_leaf_$index" $cluster $root]
  incr index
}
set groups 0
foreach cluster [cluster_points $leaves $fanout] {
  drive_cluster $block $group_master "scan_enable_group_$groups" $cluster $root
  incr groups
}
global_connect
utl::info FLW 940 "Scan enable: [llength $loads] pins under $index leaf and $groups group buffers."
