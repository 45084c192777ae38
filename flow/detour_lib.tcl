# Buffers along detoured nets, shared by the global-route stage (grt_detours.tcl, on the global
# route's guides) and the ECO's rerouting round (eco_reroute.tcl, on the routed wires).
# A net is detoured where the path that its route takes from the driver to a load is at least
# min_um long and ratio times the pins' distance; in runs R14 and R15 such nets ran round a Gram
# bank pair, about 200 um of route for pins 40 to 60 um apart, and the resizer, which estimates a
# new net's wire from its pins, left them over the slew limit. A load over the limit on such a
# path gets a buffer every segment um along the path, placed off the macros.

# The route of a net as a graph in the plane: a dict from "x y" to a dict of neighbours and
# lengths (dbu). detour_wire_graph reads the routed wires; detour_guide_graph reads the global
# route's guides, each layer's guide boxes projected on the gcell grid (a path may so cross from one
# layer's guide to another's where they overlap in the plane without a via, which can only make
# the path shorter, never longer, than the route).
proc detour_wire_graph { net } {
  set graph [dict create]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $graph
  }
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $pitr begin $wire
  while { [$pitr getNextPath $path] } {
    set point [$path cget -point]
    set prev [list [$point x] [$point y]]
    dict set graph $prev [expr { [dict exists $graph $prev] ? [dict get $graph $prev] : {} }]
    while { [$pitr getNextShape $pshape] } {
      set point [$pshape cget -point]
      set now [list [$point x] [$point y]]
      if { $now ne $prev } {
        set length [expr { abs([lindex $now 0] - [lindex $prev 0]) + abs([lindex $now 1] - [lindex $prev 1]) }]
        dict set graph $prev $now $length
        dict set graph $now $prev $length
      }
      set prev $now
    }
  }
  return $graph
}

# the gcell grid's origin and pitch in x and y (dbu)
proc detour_gcell_grid { } {
  set grid [[ord::get_db_block] getGCellGrid]
  if { $grid eq "NULL" } {
    error "detour: the block has no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if { [llength $xs] < 2 || [llength $ys] < 2 } {
    error "detour: the gcell grid has fewer than two lines in x or y"
  }
  return [list [lindex $xs 0] [expr { [lindex $xs 1] - [lindex $xs 0] }] \
    [lindex $ys 0] [expr { [lindex $ys 1] - [lindex $ys 0] }]]
}

proc detour_guide_graph { net } {
  lassign $::detour_grid x0 px y0 py
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set ix1 [expr { ([$box xMin] - $x0) / $px }]
    set ix2 [expr { ([$box xMax] - 1 - $x0) / $px }]
    set iy1 [expr { ([$box yMin] - $y0) / $py }]
    set iy2 [expr { ([$box yMax] - 1 - $y0) / $py }]
    for { set ix $ix1 } { $ix <= $ix2 } { incr ix } {
      for { set iy $iy1 } { $iy <= $iy2 } { incr iy } {
        dict set cells "$ix $iy" 1
      }
    }
  }
  set graph [dict create]
  foreach cell [dict keys $cells] {
    lassign $cell ix iy
    set node [list [expr { $x0 + $ix * $px + $px / 2 }] [expr { $y0 + $iy * $py + $py / 2 }]]
    set neighbours [dict create]
    foreach {dx dy length} [list 1 0 $px -1 0 $px 0 1 $py 0 -1 $py] {
      set other "[expr { $ix + $dx }] [expr { $iy + $dy }]"
      if { [dict exists $cells $other] } {
        dict set neighbours [list [expr { $x0 + ($ix + $dx) * $px + $px / 2 }] \
          [expr { $y0 + ($iy + $dy) * $py + $py / 2 }]] $length
      }
    }
    dict set graph $node $neighbours
  }
  return $graph
}

proc detour_nearest { graph x y } {
  set best ""
  set best_d 1e18
  foreach node [dict keys $graph] {
    set d [expr { abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y) }]
    if { $d < $best_d } {
      set best $node
      set best_d $d
    }
  }
  return $best
}

# the shortest path between two nodes: a list of {x y distance-from-start}
proc detour_path { graph from to } {
  set dist [dict create $from 0]
  set prev [dict create]
  set open [list $from]
  set done [dict create]
  while { [llength $open] > 0 } {
    set best_i 0
    set best_d [dict get $dist [lindex $open 0]]
    for { set i 1 } { $i < [llength $open] } { incr i } {
      set d [dict get $dist [lindex $open $i]]
      if { $d < $best_d } {
        set best_i $i
        set best_d $d
      }
    }
    set node [lindex $open $best_i]
    set open [lreplace $open $best_i $best_i]
    if { $node eq $to } {
      break
    }
    dict set done $node 1
    dict for {next length} [dict get $graph $node] {
      if { [dict exists $done $next] } {
        continue
      }
      set d [expr { $best_d + $length }]
      if { ![dict exists $dist $next] } {
        dict set dist $next $d
        dict set prev $next $node
        lappend open $next
      } elseif { $d < [dict get $dist $next] } {
        dict set dist $next $d
        dict set prev $next $node
      }
    }
  }
  if { ![dict exists $dist $to] } {
    return {}
  }
  set points {}
  set node $to
  while { 1 } {
    set points [linsert $points 0 [list {*}$node [dict get $dist $node]]]
    if { $node eq $from } {
      break
    }
    set node [dict get $prev $node]
  }
  return $points
}

# the point at a distance along a path
proc detour_point_at { points distance } {
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] x0 y0 d0
    lassign [lindex $points $i] x1 y1 d1
    if { $d1 >= $distance } {
      if { $d1 == $d0 } {
        return [list $x1 $y1]
      }
      set f [expr { double($distance - $d0) / ($d1 - $d0) }]
      return [list [expr { round($x0 + $f * ($x1 - $x0)) }] [expr { round($y0 + $f * ($y1 - $y0)) }]]
    }
  }
  return [lrange [lindex $points end] 0 1]
}

# the macros' outlines with a margin, where no buffer can stand
proc detour_macro_boxes { margin } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
  return $boxes
}

proc detour_in_boxes { x y boxes } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

# The loads over the slew limit (report_check_types) as a dict from pin name to slew, written to
# report; an unparsed violation line is an error.
proc detour_slew_loads { report } {
  report_check_types -max_slew -violators > $report
  set in [open $report]
  set loads [dict create]
  while { [gets $in line] >= 0 } {
    if { ![regexp {\(VIOLATED\)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin_name slew] } {
      close $in
      error "detour: unparsed line in $report: $line"
    }
    set pin [sta::find_pin $pin_name]
    if { $pin eq "NULL" || ![$pin is_load] } {
      continue
    }
    if { ![dict exists $loads $pin_name] || [dict get $loads $pin_name] < $slew } {
      dict set loads $pin_name $slew
    }
  }
  close $in
  return $loads
}

# Plans and places the buffers along the detoured paths of the loads in report's violations, with
# graph_proc (detour_wire_graph or detour_guide_graph) for the route; the buffers are named
# prefix_N. The caller holds the global router's incremental mode. Returns {buffers pins plans}.
# A load whose setup slack is under setup_floor (ps) is left to the resizer too.
proc detour_buffer { graph_proc report min_um ratio segment_um cell prefix { setup_floor -1e9 } } {
  if { $graph_proc eq "detour_guide_graph" } {
    set ::detour_grid [detour_gcell_grid]
  }
  set loads [detour_slew_loads $report]
  set segment [expr { round($segment_um * 1000) }]
  set macros [detour_macro_boxes 2000]
  set graphs [dict create]
  set plans {}
  set skipped 0
  foreach pin_name [dict keys $loads] {
    set pin [sta::find_pin $pin_name]
    if { [get_property $pin slack_max] < $setup_floor } {
      puts [format "detour: %s left, setup slack %.1f ps under the floor of %s ps" $pin_name \
        [get_property $pin slack_max] $setup_floor]
      incr skipped
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $db_net eq "NULL" || [llength $driver] != 1 || [$db_net getSigType] ne "SIGNAL" } {
      puts "detour: $pin_name left, not a signal net with one driver"
      incr skipped
      continue
    }
    set net_name [$db_net getName]
    if { ![dict exists $graphs $net_name] } {
      dict set graphs $net_name [$graph_proc $db_net]
    }
    set graph [dict get $graphs $net_name]
    set load_term [sta::sta_to_db_pin $pin]
    set driver_term [sta::sta_to_db_pin $driver]
    lassign [$load_term getAvgXY] ok lx ly
    lassign [$driver_term getAvgXY] ok dx dy
    set points {}
    if { [dict size $graph] > 0 } {
      set points [detour_path $graph [detour_nearest $graph $dx $dy] [detour_nearest $graph $lx $ly]]
    }
    # a net that this round made or re-drove has no routed path to the load yet: the L-shaped path
    # between the pins stands in, which no detour bound passes
    if { $points eq {} } {
      set bend [expr { abs($lx - $dx) }]
      set points [list [list $dx $dy 0] [list $lx $dy $bend] [list $lx $ly [expr { $bend + abs($ly - $dy) }]]]
      puts [format "detour: %s has no routed path from its driver, the L-shaped path of %.1f um stands in" \
        $pin_name [expr { [lindex $points end 2] / 1000.0 }]]
    }
    set length [lindex $points end 2]
    set direct [expr { abs($lx - $dx) + abs($ly - $dy) }]
    if { $length < $min_um * 1000 || $length < $ratio * $direct } {
      puts [format "detour: %s left, routed %.1f um for pins %.1f um apart (bounds %s um and %s times)" \
        $pin_name [expr { $length / 1000.0 }] [expr { $direct / 1000.0 }] $min_um $ratio]
      incr skipped
      continue
    }
    set count [expr { int(ceil(double($length) / $segment)) - 1 }]
    set places {}
    for { set i $count } { $i >= 1 } { incr i -1 } {
      set at [expr { $length * $i / ($count + 1) }]
      set place [detour_point_at $points $at]
      # off the macros: the nearest place along the path, either way
      for { set step 1000 } { [detour_in_boxes {*}$place $macros] && $step < $length } { incr step 1000 } {
        set place [detour_point_at $points [expr { max(0, $at - $step) }]]
        if { ![detour_in_boxes {*}$place $macros] } {
          break
        }
        set place [detour_point_at $points [expr { min($length, $at + $step) }]]
      }
      lappend places $place
    }
    lappend plans [list $pin_name [get_full_name $net] $length $direct $places]
  }
  set made 0
  foreach plan $plans {
    lassign $plan pin_name net_name length direct places
    set load [sta::find_pin $pin_name]
    foreach place $places {
      set net [get_nets -of_objects $load]
      set name "${prefix}_$made"
      # the resizer makes the names unique by a suffix, and returns the instance
      set buffer [insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list [get_full_name $load]] \
        -location [list [expr { [lindex $place 0] / 1000.0 }] [expr { [lindex $place 1] / 1000.0 }]] \
        -buffer_name $name -net_name "${name}_net"]
      set load [sta::find_pin "[get_full_name $buffer]/A"]
      if { $load eq "NULL" } {
        error "detour: buffer [get_full_name $buffer] has no pin A"
      }
      incr made
    }
    puts [format "detour: %s on %s, routed %.1f um for pins %.1f um apart, %d buffers" $pin_name $net_name \
      [expr { $length / 1000.0 }] [expr { $direct / 1000.0 }] [llength $places]]
  }
  puts "detour: [dict size $loads] pins over the slew limit, [llength $plans] on detoured routes, $made buffers\
    along them, $skipped pins left to the resizer"
  return [list $made [dict size $loads] [llength $plans]]
}
