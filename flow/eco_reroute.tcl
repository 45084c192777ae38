# ECO round with new and resized cells on the routed database, run by eco.tcl in an OpenROAD
# process of its own after the Vt round (ECO_REROUTE = 1), on the Vt round's result.
#  1. load ECO_RR_IN (the routed database with the Vt swaps) and read ECO_RR_SPEF, the extraction
#     that the Vt round made of the same wires, for each corner
#  2. take the fillers out and start the global router's incremental mode
#  3. buffer the detoured nets whose pins miss the slew limit (eco_rr_detours), then repair slew
#     and capacitance, setup (sizing and buffers) and hold with the extracted parasitics
#  4. legalize only the new and resized cells (the rest LOCKED), drop the wires of every net whose
#     pins changed or whose cells were added, resized or moved, and end the incremental mode, which
#     routes those nets globally and gives them guides (the round of run R13, which copied the split
#     nets' guides to the new nets instead, left the detailed router with 2.9 million markers)
#  5. write the result, placed and globally routed, to ECO_RR_PLACED; the detailed route, the V1
#     corner check, the fillers and the supply connection follow in processes of their own
#     (eco_route.tcl), started by eco.tcl, since a detailed route that stops on DRT-1231 leaves its
#     process with a state that a second route there does not clear (run R15)
# The figures after the round come from the final report's extraction and from sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/slvt.tcl

load_design [eco_env ECO_RR_IN 6_1_fill.odb] 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction of the Vt round's input (the same wires): extract_parasitics in this session made
# the detailed route after the round see 2.2 million markers at 30% of its first pass in run R15's
# first try, as the round of run R13, which also extracted in its own session, saw 2.9 million;
# the trials that read an extraction from a file (R14's database) routed.
if { [eco_env ECO_RR_SPEF ""] eq "" || ![file exists $::env(ECO_RR_SPEF)] } {
  error "eco: the rerouting round needs the extraction of its input (ECO_RR_SPEF)"
}
foreach corner [eco_corners] {
  read_spef -corner $corner $::env(ECO_RR_SPEF)
}
eco_figures rr_start

# --- detoured nets ------------------------------------------------------------------------------

# the wire of a net as a graph in the plane: a dict from "x y" to a dict of neighbours and lengths
proc eco_rr_graph { net } {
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

proc eco_rr_nearest { graph x y } {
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
proc eco_rr_path { graph from to } {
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
proc eco_rr_point_at { points distance } {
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
proc eco_rr_macro_boxes { margin } {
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

proc eco_rr_in_boxes { x y boxes } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

# Detoured nets: a pin over the slew limit whose routed path from its driver is at least
# ECO_DETOUR_MIN_UM long and ECO_DETOUR_RATIO times the pins' distance gets buffers along that
# path, one every ECO_DETOUR_SEGMENT_UM (a buffer that would fall on a macro moves along the path
# off it). In run R14 the worst such pins lay on two-pin nets between the two sides of a Gram bank
# pair, routed about 200 um round the pair for pins 50 um apart, and the resizer, which estimates
# a new net's wire from its pins, left them (474 of 516 pins after repair_design).
proc eco_rr_detours { } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_eco_rr_slew.rpt
  report_check_types -max_slew -violators > $report
  set in [open $report]
  set loads [dict create]
  while { [gets $in line] >= 0 } {
    if { ![regexp {\(VIOLATED\)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin_name slew] } {
      close $in
      error "eco: unparsed line in $report: $line"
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
  set min_um [eco_env ECO_DETOUR_MIN_UM 80]
  set ratio [eco_env ECO_DETOUR_RATIO 1.5]
  set segment [expr { round([eco_env ECO_DETOUR_SEGMENT_UM 60] * 1000) }]
  set cell [eco_env ECO_DETOUR_BUFFER BUFx4f_ASAP7_75t_L]
  set macros [eco_rr_macro_boxes 2000]
  set graphs [dict create]
  set plans {}
  set skipped 0
  foreach pin_name [dict keys $loads] {
    set pin [sta::find_pin $pin_name]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $db_net eq "NULL" || [llength $driver] != 1 || [$db_net getSigType] ne "SIGNAL" } {
      incr skipped
      continue
    }
    set net_name [$db_net getName]
    if { ![dict exists $graphs $net_name] } {
      dict set graphs $net_name [eco_rr_graph $db_net]
    }
    set graph [dict get $graphs $net_name]
    if { [dict size $graph] == 0 } {
      incr skipped
      continue
    }
    set load_term [sta::sta_to_db_pin $pin]
    set driver_term [sta::sta_to_db_pin $driver]
    lassign [$load_term getAvgXY] ok lx ly
    lassign [$driver_term getAvgXY] ok dx dy
    set points [eco_rr_path $graph [eco_rr_nearest $graph $dx $dy] [eco_rr_nearest $graph $lx $ly]]
    if { $points eq {} } {
      incr skipped
      continue
    }
    set length [lindex $points end 2]
    set direct [expr { abs($lx - $dx) + abs($ly - $dy) }]
    if { $length < $min_um * 1000 || $length < $ratio * $direct } {
      incr skipped
      continue
    }
    set count [expr { int(ceil(double($length) / $segment)) - 1 }]
    set places {}
    for { set i $count } { $i >= 1 } { incr i -1 } {
      set at [expr { $length * $i / ($count + 1) }]
      set place [eco_rr_point_at $points $at]
      # off the macros: the nearest place along the path, either way
      for { set step 1000 } { [eco_rr_in_boxes {*}$place $macros] && $step < $length } { incr step 1000 } {
        set place [eco_rr_point_at $points [expr { max(0, $at - $step) }]]
        if { ![eco_rr_in_boxes {*}$place $macros] } {
          break
        }
        set place [eco_rr_point_at $points [expr { min($length, $at + $step) }]]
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
      set name "eco_detour_$made"
      # the resizer makes the names unique by a suffix, and returns the instance
      set buffer [insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list [get_full_name $load]] \
        -location [list [expr { [lindex $place 0] / 1000.0 }] [expr { [lindex $place 1] / 1000.0 }]] \
        -buffer_name $name -net_name "${name}_net"]
      set load [sta::find_pin "[get_full_name $buffer]/A"]
      if { $load eq "NULL" } {
        error "eco: buffer [get_full_name $buffer] has no pin A"
      }
      incr made
    }
    puts [format "eco: detour %s on %s, routed %.1f um for pins %.1f um apart, %d buffers" $pin_name $net_name \
      [expr { $length / 1000.0 }] [expr { $direct / 1000.0 }] [llength $places]]
  }
  puts "eco: [dict size $loads] pins over the slew limit, [llength $plans] on detoured routes, $made buffers\
    along them, $skipped pins left to the resizer"
  return $made
}

# the signal nets (not clock nets) of the cells beside each new or moved cell
proc eco_rr_neighbour_nets { before margin } {
  lassign $before insts nets
  set block [ord::get_db_block]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $insts $name] && [dict get $insts $name] eq $now } {
      continue
    }
    set box [$inst getBBox]
    lappend changed [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $row_height }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $row_height }]]
  }
  set bin 5000
  set bins [dict create]
  foreach box $changed {
    lassign $box x1 y1 x2 y2
    for { set bx [expr { $x1 / $bin }] } { $bx <= $x2 / $bin } { incr bx } {
      for { set by [expr { $y1 / $bin }] } { $by <= $y2 / $bin } { incr by } {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] } {
      continue
    }
    set box [$inst getBBox]
    set hit 0
    set keys {}
    foreach x [list [$box xMin] [$box xMax]] {
      foreach y [list [$box yMin] [$box yMax]] {
        lappend keys "[expr { $x / $bin }],[expr { $y / $bin }]"
      }
    }
    foreach key [lsort -unique $keys] {
      if { ![dict exists $bins $key] } {
        continue
      }
      foreach other [dict get $bins $key] {
        lassign $other x1 y1 x2 y2
        if { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 } {
          set hit 1
          break
        }
      }
      if { $hit } {
        break
      }
    }
    if { !$hit } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

# --- the round ----------------------------------------------------------------------------------

set before [eco_snapshot]
remove_fillers
global_route -start_incremental -allow_congestion
slvt_allow

eco_rr_detours
unset_case_analysis [get_ports scan_mode]
repair_design -verbose -slew_margin [eco_env ECO_SLEW_MARGIN 0] -cap_margin [eco_env ECO_SLEW_MARGIN 0]
set_case_analysis 0 [get_ports scan_mode]
eco_figures rr_after_slew
repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] \
  -max_iterations [eco_env ECO_SIZE_ITERATIONS 100] -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -verbose -hold_margin [eco_env ECO_HOLD_MARGIN 3] \
  -max_iterations [eco_env ECO_HOLD_ITERATIONS 300]
eco_figures rr_after_repair

# only the new and resized cells move
lassign $before insts nets
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $insts $name] && [lindex [dict get $insts $name] 0] eq [eco_footprint [$inst getMaster]] \
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched [eco_touched_nets $before]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
# The neighbours of the new and moved cells: their pins' access can change with the new neighbour,
# and on R14's routed database the detailed router stopped with DRT-1231 (a pin without an access
# point, a scan flop's SE beside new cells) on a net that the round had not touched. The signal
# nets of every cell within ECO_NEIGHBOUR_UM across and a row above and below a new or moved cell
# are routed again too (clock nets keep their wires), with ECO_NEIGHBOUR_NETS = 1. On R14's
# database that made 13,139 more nets to route and 43,614 markers after the first pass, about as
# many as a route of the whole block, and the DRT-1231 pin was not among them, so the stage routes
# only the changed nets and mends a DRT-1231 by dropping that net's wires (eco_route.tcl, in a
# process of its own per try).
set neighbours {}
if { [eco_env ECO_NEIGHBOUR_NETS 0] } {
  set neighbours [eco_rr_neighbour_nets $before [expr { round([eco_env ECO_NEIGHBOUR_UM 1.0] * 1000) }]]
}
foreach net $neighbours {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: round rr: [llength $neighbours] neighbours' nets routed again"
global_route -end_incremental -allow_congestion
set open 0
set unguided 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL" } {
    continue
  }
  incr open
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
puts "eco: round rr: [llength $touched] nets touched, $open nets to route, $unguided of them without guides"
if { $unguided > 0 } {
  error "eco: $unguided nets to route have no guides"
}

orfs_write_db $::env(RESULTS_DIR)/[eco_env ECO_RR_PLACED 6_0_eco_rr_placed.odb]
puts "eco: round rr placed and globally routed, written to [eco_env ECO_RR_PLACED 6_0_eco_rr_placed.odb]"
