# Clock tree of one domain, built from its root net down:
#  - every clock gate is split by placement into gates of at most CLOCK_LEAF_SINKS registers within
#    CLOCK_LEAF_SPAN um, and the ungated registers get leaf buffers on the same clusters, so that a
#    gated register and an ungated one are each one leaf driver below the tree
#  - the leaf drivers are joined level by level into clusters with one buffer each, so that every
#    leaf driver is the same number of buffers below the root
namespace eval clock_tree {
  variable leaf_drivers {}
}

# groups of points {name x y} halved at the median of their longer side until each group holds at
# most max_count points within max_span dbu
proc clock_tree::split { points max_count max_span } {
  if { [llength $points] == 0 } {
    return {}
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { [llength $points] <= $max_count && max($width, $height) <= $max_span } {
    return [list $points]
  }
  if { [llength $points] < 2 } {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split [lrange $sorted $half end] $max_count $max_span]]
}

# count points in k groups of about equal size, cut along the longer side
proc clock_tree::split_even { points count } {
  if { $count <= 1 || [llength $points] <= 1 } {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_even [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# clusters of about equal count, each halved again while it spans more than max_span
proc clock_tree::leaf_groups { points max_count max_span } {
  set groups {}
  foreach group [split_even $points [expr {([llength $points] + $max_count - 1) / $max_count}]] {
    lappend groups {*}[split $group $max_count $max_span]
  }
  return $groups
}

proc clock_tree::centre { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clock_tree::pin_point { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

proc clock_tree::register { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc clock_tree::input_pin { inst } {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_tree::new_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_tree::place { inst location } {
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc clock_tree::build { root_net prefix macro_pins repeat { spine {} } } {
  variable leaf_drivers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set max_count $::env(CLOCK_LEAF_SINKS)
  set max_span [expr {int($::env(CLOCK_LEAF_SPAN) * $units)}]
  set gate_master [$db findMaster $::env(CLOCK_LEAF_GATE)]
  set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
  set tree_master [$db findMaster $::env(CLOCK_TREE_BUFFER)]

  # sinks: registers on the root net, and gates with their registers
  set ungated {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    } elseif { [register $inst] } {
      lappend ungated [pin_point $iterm]
    } else {
      error "clock_tree: [$inst getName] ([[$inst getMaster] getName]) on [$root_net getName] is neither a register nor a clock gate"
    }
  }

  # leaf level
  set leaves {}
  set index 0
  foreach group [leaf_groups $ungated $max_count $max_span] {
    set buffer [odb::dbInst_create $block $leaf_master ${prefix}_leaf_$index]
    place $buffer [centre $group]
    [$buffer findITerm A] connect $root_net
    set net [new_net $block ${prefix}_leaf_${index}_out]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves $buffer
    incr index
  }
  set ungated_leaves $index

  set split_gates 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![register [$iterm getInst]] } {
        error "clock_tree: [[$iterm getInst] getName] behind gate [$gate getName] is not a register"
      }
      lappend sinks [pin_point $iterm]
    }
    $gate swapMaster $gate_master
    set groups [leaf_groups $sinks $max_count $max_span]
    if { [llength $groups] > 1 } {
      incr split_gates
    }
    set copy 0
    foreach group $groups {
      if { $copy == 0 } {
        set clone $gate
      } else {
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$copy"]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [new_net $block "[$gated_net getName]_$copy"]
        [$clone findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      place $clone [centre $group]
      lappend leaves $clone
      incr copy
      incr index
    }
  }
  # macro clock pins, each on a leaf buffer of its own beside the pin
  foreach pin $macro_pins {
    set inst [$pin getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set side [expr {[$pin_box xMin] < [[$inst getBBox] xMin] + 2 * $units ? -3 : 3}]
    set buffer [odb::dbInst_create $block $leaf_master ${prefix}_macro_[$inst getId]_[[$pin getMTerm] getName]]
    place $buffer [list [expr {$pin_x + $side * $units}] $pin_y]
    [$buffer findITerm A] connect $root_net
    set net [new_net $block ${prefix}_macro_[$inst getId]_[[$pin getMTerm] getName]_out]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend leaves $buffer
  }
  lappend leaf_drivers {*}$leaves
  puts "clock_tree: [$root_net getName] has $ungated_leaves leaf buffers for [llength $ungated] registers\
    and [expr {[llength $leaves] - $ungated_leaves}] leaf gates from [llength $gates] gates ($split_gates split)"

  if { $spine ne {} } {
    return [spine $root_net $prefix $leaves $spine]
  }

  # levels above the leaves, with the fanouts of CLOCK_TREE_FANOUT from the leaves up, until the
  # root net drives at most CLOCK_TREE_ROOT_FANOUT buffers
  set level 1
  set nodes $leaves
  while { [llength $nodes] > $::env(CLOCK_TREE_ROOT_FANOUT) } {
    set fanout [lindex $::env(CLOCK_TREE_FANOUT) [expr {min($level, [llength $::env(CLOCK_TREE_FANOUT)]) - 1}]]
    set points {}
    foreach inst $nodes {
      lassign [$inst getLocation] x y
      lappend points [list $inst $x $y]
    }
    set groups {}
    set span [lindex $::env(CLOCK_TREE_SPAN) [expr {$level - 1}]]
    foreach group [split_even $points [expr {([llength $points] + $fanout - 1) / $fanout}]] {
      if { $span eq "" } {
        lappend groups $group
      } else {
        lappend groups {*}[split $group $fanout [expr {int($span * $units)}]]
      }
    }
    set next {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block $tree_master ${prefix}_l${level}_$index]
      place $buffer [centre $group]
      set net [new_net $block ${prefix}_l${level}_${index}_out]
      [$buffer findITerm Y] connect $net
      foreach point $group {
        set iterm [[lindex $point 0] findITerm [input_pin [lindex $point 0]]]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next $buffer
      incr index
    }
    puts "clock_tree: [$root_net getName] level $level has [llength $next] buffers"
    set nodes $next
    incr level
  }
  # Where a top buffer stands far from the root's driver, every top buffer gets a repeater halfway,
  # so that each half of the domain keeps the same number of levels.
  set driver ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set farthest 0
  if { $driver ne "" } {
    lassign [$driver getLocation] root_x root_y
    foreach inst $nodes {
      lassign [$inst getLocation] x y
      set farthest [expr {max($farthest, abs($x - $root_x) + abs($y - $root_y))}]
    }
  }
  set repeated 0
  foreach inst $nodes {
    set iterm [$inst findITerm [input_pin $inst]]
    $iterm disconnect
    lassign [$inst getLocation] x y
    if { $repeat > 0 } {
      if { $farthest > $repeat * $units } {
        set repeater [odb::dbInst_create $block $tree_master ${prefix}_top_$repeated]
        place $repeater [list [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]]
        [$repeater findITerm A] connect $root_net
        set net [new_net $block ${prefix}_top_${repeated}_out]
        [$repeater findITerm Y] connect $net
        $iterm connect $net
        incr repeated
        continue
      }
    }
    $iterm connect $root_net
  }
  puts "clock_tree: [$root_net getName] drives [llength $nodes] top buffers, $repeated through a repeater"
  return [expr {$level - 1}]
}

# Spine tree above the leaf drivers, for a domain box {x0 y0 x1 y1} in dbu whose root driver stands
# on the box's south rail (CLOCK_SPINE_RAIL um above its south edge) at the middle of its width:
#  - the box is halved in x, and each half's node stands on the rail at the half's middle, until a
#    part is at most CLOCK_SPINE_COLUMN um wide; these branches run east and west along the rail,
#    where M6 is free of the long horizontal buses that cross the middle of the block, and a column's
#    node stands at the column's centre, reached north on M7
#  - below that the part is halved along its longer side, each node at its part's centre, until a
#    part is at most CLOCK_SPINE_REGION um on a side; that part's node is its tap
#  - a tap drives level buffers, each for at most the first CLOCK_TREE_FANOUT leaf drivers within
#    the first CLOCK_TREE_SPAN um of the tap's part, and those drive the leaf drivers
#  - each branch between two nodes is cut by repeaters into equal segments of at most
#    CLOCK_SPINE_PITCH um
# All parts of one depth have the same size, so every branch of a depth has the same length and the
# same number of repeaters, and every leaf driver is the same number of buffers below the root.
# Parts without leaf drivers get no node.
proc clock_tree::spine { root_net prefix leaves box } {
  variable spine_count
  variable spine_depth
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spine_count [dict create node 0 repeater 0 tap 0 level 0]
  set spine_depth 0
  set driver ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "clock_tree: [$root_net getName] has no driver for the spine"
  }
  set points {}
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  lassign $box x0 y0 x1 y1
  set rail [expr {$y0 + int($::env(CLOCK_SPINE_RAIL) * $units)}]
  set origin [list [expr {($x0 + $x1) / 2}] $rail]
  spine_split $block $prefix $box $points $root_net $origin rail 1 r
  puts "clock_tree: [$root_net getName] spine of depth $spine_depth: [dict get $spine_count node] nodes,\
    [dict get $spine_count repeater] repeaters, [dict get $spine_count tap] tap buffers,\
    [dict get $spine_count level] level buffers"
  return [expr {$spine_depth + 1}]
}

# the two halves of a part, each with its points, and the location of each half's node
proc clock_tree::spine_split { block prefix box points parent_net parent_location phase depth path } {
  set units [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set rail [lindex $parent_location 1]
  if { $phase eq "rail" } {
    set xm [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
    set axis 1
    set cut $xm
  } else {
    if { $x1 - $x0 >= $y1 - $y0 } {
      set xm [expr {($x0 + $x1) / 2}]
      set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
      set axis 1
      set cut $xm
    } else {
      set ym [expr {($y0 + $y1) / 2}]
      set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
      set axis 2
      set cut $ym
    }
  }
  set low {}
  set high {}
  foreach point $points {
    if { [lindex $point $axis] < $cut } {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  foreach half $halves part [list $low $high] side {0 1} {
    if { [llength $part] == 0 } {
      continue
    }
    lassign $half hx0 hy0 hx1 hy1
    if { $phase eq "rail" && ($hx1 - $hx0) / double($units) > $::env(CLOCK_SPINE_COLUMN) } {
      set location [list [expr {($hx0 + $hx1) / 2}] $rail]
    } else {
      set location [list [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]]
    }
    spine_node $block $prefix $half $part $parent_net $parent_location $location $phase $depth $path$side
  }
}

# one node: the branch from the parent's net to the node's buffer, then the node's own parts
proc clock_tree::spine_node { block prefix box points parent_net parent_location location phase depth path } {
  variable spine_count
  variable spine_depth
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
  set spine_depth [expr {max($spine_depth, $depth)}]
  set net [spine_branch $block $prefix $master $parent_net $parent_location $location $path]
  lassign $box x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($units)}]
  set height [expr {($y1 - $y0) / double($units)}]
  set rail [expr {$phase eq "rail" && $width > $::env(CLOCK_SPINE_COLUMN)}]
  if { $rail || max($width, $height) > $::env(CLOCK_SPINE_REGION) } {
    set buffer [odb::dbInst_create $block $master ${prefix}_s${depth}_$path]
    place $buffer $location
    [$buffer findITerm A] connect $net
    set out [new_net $block ${prefix}_s${depth}_${path}_out]
    [$buffer findITerm Y] connect $out
    dict incr spine_count node
    spine_split $block $prefix $box $points $out $location [expr {$rail ? "rail" : "column"}] \
      [expr {$depth + 1}] $path
    return
  }
  # tap: level buffers for the leaf drivers of the part, and tap buffers side by side at the part's
  # centre, each for at most CLOCK_SPINE_TAP_FANOUT level buffers, since the parts' leaf counts
  # differ by up to ten times
  set fanout [lindex $::env(CLOCK_TREE_FANOUT) 0]
  set span [expr {int([lindex $::env(CLOCK_TREE_SPAN) 0] * $units)}]
  set levels {}
  set index 0
  foreach group [leaf_groups $points $fanout $span] {
    set level [odb::dbInst_create $block $master ${prefix}_s${depth}_${path}_l$index]
    place $level [centre $group]
    set level_net [new_net $block ${prefix}_s${depth}_${path}_l${index}_out]
    [$level findITerm Y] connect $level_net
    foreach point $group {
      set iterm [[lindex $point 0] findITerm [input_pin [lindex $point 0]]]
      $iterm disconnect
      $iterm connect $level_net
    }
    lassign [$level getLocation] lx ly
    lappend levels [list $level $lx $ly]
    dict incr spine_count level
    incr index
  }
  set tap_fanout $::env(CLOCK_SPINE_TAP_FANOUT)
  set index 0
  foreach set [split_even $levels [expr {([llength $levels] + $tap_fanout - 1) / $tap_fanout}]] {
    set buffer [odb::dbInst_create $block $master ${prefix}_s${depth}_${path}_t$index]
    place $buffer $location
    [$buffer findITerm A] connect $net
    set out [new_net $block ${prefix}_s${depth}_${path}_t${index}_out]
    [$buffer findITerm Y] connect $out
    foreach point $set {
      [[lindex $point 0] findITerm A] connect $out
    }
    dict incr spine_count tap
    incr index
  }
}

# repeaters along the straight or L-shaped branch from a parent to a node; returns the net that
# reaches the node
proc clock_tree::spine_branch { block prefix master parent_net from to path } {
  variable spine_count
  set units [$block getDbUnitsPerMicron]
  lassign $from fx fy
  lassign $to tx ty
  set length [expr {abs($tx - $fx) + abs($ty - $fy)}]
  set segments [expr {max(1, int(ceil($length / double($::env(CLOCK_SPINE_PITCH) * $units) - 1e-9)))}]
  set net $parent_net
  for { set i 1 } { $i < $segments } { incr i } {
    # along x first, then along y
    set along [expr {$length * $i / double($segments)}]
    set dx [expr {abs($tx - $fx)}]
    if { $along <= $dx } {
      set x [expr {$fx + ($tx > $fx ? 1 : -1) * $along}]
      set y $fy
    } else {
      set x $tx
      set y [expr {$fy + ($ty > $fy ? 1 : -1) * ($along - $dx)}]
    }
    set repeater [odb::dbInst_create $block $master ${prefix}_r${path}_$i]
    place $repeater [list $x $y]
    [$repeater findITerm A] connect $net
    set net [new_net $block ${prefix}_r${path}_${i}_out]
    [$repeater findITerm Y] connect $net
    dict incr spine_count repeater
  }
  return $net
}
