# Re-driving loads from a nearer point of their own repeater tree, for the ECO's rerouting round
# (eco_reroute.tcl).
#
# A signal that the resizer has buffered is one tree of buffers and inverters below its root (the
# first cell or port that is not a repeater). Every output in that tree with the same polarity as
# a load's net carries the load's signal, so the load may take it from any of them without a change
# of function. In run R17 the worst setup path (-16.3 ps at SS, u_regs.rd_addr[8] to the enable of
# Gram bank 7's port clock gates) reached the gates at (289, 121) from a buffer at (351, 121), at
# the end of twelve buffers that ran east to x = 376 and back; a buffer of the same tree stood 25 um
# from the gates, 214 ps earlier, across no macro.
#
# The targets are the loads of setup endpoints short of the margin, and, with slew set, the loads
# over the slew limit. Each takes the point that gives it the earliest estimated arrival (setup) or
# the nearest point (slew), where
#  - the point has the load's polarity and lies outside the load's own fan-out (no loop),
#  - it stands at most max_um from the load (Manhattan distance between the pins), with an L-shaped
#    path between them that crosses no macro, since routes over the Gram banks are full and routes
#    round them are what made the slow and slow-edged nets of runs R14 to R17,
#  - the estimate (the point's arrival plus ps_per_um for each um) gains at least gain_ps (setup),
#  - hold at the load keeps hold_margin with the whole gain in early arrival taken off its slack,
#    and setup at the load keeps setup_margin with any loss in late arrival.
# Repeaters left without loads are removed. The timing comes from the session's parasitics before
# any change; the changed nets are judged by the next extraction and by sign-off. Returns the list
# of moves, each {load old_net new_net distance_um}.

# the timer's pin of an instance terminal: the database escapes the brackets in its names, the
# timer does not
proc redrive_sta_pin { term } {
  set name [string map [list "\\\[" "\[" "\\\]" "\]"] [$term getName /]]
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "redrive: no timer pin for [$term getName /]"
  }
  return $pin
}

# a buffer or inverter on a signal net that the ECO may rewire
proc redrive_repeater { db_inst } {
  if { $db_inst eq "NULL" || [$db_inst isDoNotTouch] } {
    return 0
  }
  set master [[$db_inst getMaster] getName]
  if { ![regexp {^(BUF|INV)} $master] } {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "SIGNAL" } {
      return 0
    }
  }
  return 1
}

proc redrive_inverts { db_inst } {
  return [string match INV* [[$db_inst getMaster] getName]]
}

proc redrive_term { db_inst io } {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { ($io eq "out" && [$iterm isOutputSignal]) || ($io eq "in" && [$iterm isInputSignal]) } {
      return $iterm
    }
  }
  return "NULL"
}

# the single driving instance terminal of a net, or NULL (a port or several drivers)
proc redrive_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] ne "OUTPUT" } {
        return "NULL"
      }
    }
  }
  set found "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { $found ne "NULL" } {
        return "NULL"
      }
      set found $iterm
    }
  }
  return $found
}

# The repeater tree above a net: {root_term polarity}, where polarity counts the inverters from the
# root's output down to the net (mod 2); root_term is NULL where the tree starts at a port.
proc redrive_root { net } {
  set polarity 0
  set driver [redrive_driver $net]
  for { set depth 0 } { $depth < 200 } { incr depth } {
    if { $driver eq "NULL" } {
      return [list NULL $polarity]
    }
    set inst [$driver getInst]
    if { ![redrive_repeater $inst] } {
      return [list $driver $polarity]
    }
    set polarity [expr { $polarity ^ [redrive_inverts $inst] }]
    set input [redrive_term $inst in]
    if { $input eq "NULL" } {
      return [list NULL $polarity]
    }
    set driver [redrive_driver [$input getNet]]
  }
  error "redrive: a repeater chain of more than 200 cells above [$net getName]"
}

# every output terminal in the repeater tree below a root terminal: a dict from the terminal to
# its polarity from the root, without the fan-out of the instance skip
proc redrive_tree { root skip } {
  set outputs [dict create $root 0]
  set open [list [list $root 0]]
  while { [llength $open] > 0 } {
    lassign [lindex $open 0] term polarity
    set open [lrange $open 1 end]
    foreach load [[$term getNet] getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { $inst eq $skip || ![redrive_repeater $inst] } {
        continue
      }
      set out [redrive_term $inst out]
      if { $out eq "NULL" || [dict exists $outputs $out] } {
        continue
      }
      set p [expr { $polarity ^ [redrive_inverts $inst] }]
      dict set outputs $out $p
      lappend open [list $out $p]
    }
  }
  return $outputs
}

# whether the instance terminal lies in the fan-out of the instance (through repeaters only)
proc redrive_below { inst term } {
  if { ![redrive_repeater $inst] } {
    return 0
  }
  set out [redrive_term $inst out]
  if { $out eq "NULL" } {
    return 0
  }
  return [dict exists [redrive_tree $out NULL] $term]
}

proc redrive_xy { term } {
  lassign [$term getAvgXY] ok x y
  if { !$ok } {
    set box [[$term getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# whether the segment from a to b (horizontal or vertical) crosses a box
proc redrive_segment_hits { x1 y1 x2 y2 boxes } {
  set lx [expr { min($x1, $x2) }]
  set hx [expr { max($x1, $x2) }]
  set ly [expr { min($y1, $y2) }]
  set hy [expr { max($y1, $y2) }]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $hx >= $bx1 && $lx <= $bx2 && $hy >= $by1 && $ly <= $by2 } {
      return 1
    }
  }
  return 0
}

# whether one of the two L-shaped paths between the points stays off every box
proc redrive_l_free { x1 y1 x2 y2 boxes } {
  if { ![redrive_segment_hits $x1 $y1 $x2 $y1 $boxes] && ![redrive_segment_hits $x2 $y1 $x2 $y2 $boxes] } {
    return 1
  }
  if { ![redrive_segment_hits $x1 $y1 $x1 $y2 $boxes] && ![redrive_segment_hits $x1 $y2 $x2 $y2 $boxes] } {
    return 1
  }
  return 0
}

proc redrive_arrival { pin which } {
  return [expr { max([get_property $pin arrival_${which}_rise], [get_property $pin arrival_${which}_fall]) }]
}

proc redrive_early { pin } {
  return [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
}

# the load pins of the setup endpoints short of margin (ps), and with paths set every load pin
# along their worst paths, so that a buffer chain that runs away and back is cut short where a
# point of its tree stands nearer (in run R21 the worst path left u_regs.rd_addr[8] through twelve
# buffers, 380 ps, before its decode gate)
proc redrive_setup_targets { margin { paths 0 } } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    lappend pins [get_full_name $pin]
    if { !$paths } {
      continue
    }
    # from the endpoint back to the launching register's clock pin
    foreach path_pin [[$path_end path] pins] {
      set inst [$path_pin instance]
      if { $inst eq "NULL" || [$inst liberty_cell] eq "NULL" } {
        break
      }
      if { [$path_pin is_load] && [string match */CLK [get_full_name $path_pin]] } {
        break
      }
      if { [$path_pin is_load] && ![$path_pin is_top_level_port] } {
        lappend pins [get_full_name $path_pin]
      }
    }
  }
  return [lsort -unique $pins]
}

proc redrive_inv_term { inst name } {
  set term [$inst findITerm $name]
  if { $term eq "NULL" } {
    error "redrive: [$inst getName] has no pin $name"
  }
  return $term
}

proc eco_redrive { setup_margin hold_margin with_slew max_um ps_per_um gain_ps inverter inverter_ps report \
  { paths 0 } } {
  set out [open $report w]
  set targets [dict create]
  foreach name [redrive_setup_targets $setup_margin $paths] {
    dict set targets $name setup
  }
  set setup_count [dict size $targets]
  set slew_count 0
  if { $with_slew } {
    foreach name [dict keys [detour_slew_loads $report.slew]] {
      incr slew_count
      if { ![dict exists $targets $name] } {
        dict set targets $name slew
      }
    }
  }
  puts $out "redrive: $setup_count setup endpoints short of $setup_margin ps, $slew_count loads over the slew limit"
  set macros [detour_macro_boxes 1000]
  set max_dbu [expr { $max_um * 1000.0 }]
  # plans, from the timing before any change
  set plans {}
  dict for {name kind} $targets {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      puts $out "redrive: $name: no pin, left"
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    if { $load eq "NULL" || [$load getNet] eq "NULL" } {
      puts $out "redrive: $name: no pin or net, left"
      continue
    }
    set net [$load getNet]
    if { [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
      puts $out "redrive: $name: not a signal net, left"
      continue
    }
    lassign [redrive_root $net] root polarity
    if { $root eq "NULL" } {
      puts $out "redrive: $name: its tree starts at a port, left"
      continue
    }
    set current [redrive_driver $net]
    lassign [redrive_xy $load] lx ly
    set late [redrive_arrival $pin max]
    set early [redrive_early $pin]
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    lassign [redrive_xy $current] cx cy
    set current_d [expr { abs($cx - $lx) + abs($cy - $ly) }]
    set best ""
    dict for {term p} [redrive_tree $root [$load getInst]] {
      if { $p != $polarity || $term eq $current } {
        continue
      }
      lassign [redrive_xy $term] tx ty
      set d [expr { abs($tx - $lx) + abs($ty - $ly) }]
      if { $d > $max_dbu || ![redrive_l_free $tx $ty $lx $ly $macros] } {
        continue
      }
      set term_pin [redrive_sta_pin $term]
      set estimate [expr { [redrive_arrival $term_pin max] + $ps_per_um * $d / 1000.0 }]
      set gain [expr { $late - $estimate }]
      set earlier [expr { max(0.0, $early - [redrive_early $term_pin]) }]
      if { $hold_slack - $earlier < $hold_margin } {
        continue
      }
      if { $setup_slack + min(0.0, $gain) < $setup_margin && $kind eq "slew" } {
        continue
      }
      if { $kind eq "setup" } {
        if { $gain < $gain_ps } {
          continue
        }
        set score [expr { -$gain }]
      } else {
        if { $d > $current_d / 2 } {
          continue
        }
        set score $d
      }
      if { $best eq "" || $score < [lindex $best 0] } {
        set best [list $score $term $d $gain $earlier]
      }
    }
    # a setup load with no such point of its own polarity: a point of the other polarity, through a
    # new inverter beside the load
    if { $best eq "" && $kind eq "setup" && $inverter ne "" } {
      dict for {term p} [redrive_tree $root [$load getInst]] {
        if { $p == $polarity } {
          continue
        }
        lassign [redrive_xy $term] tx ty
        set d [expr { abs($tx - $lx) + abs($ty - $ly) }]
        if { $d > $max_dbu || ![redrive_l_free $tx $ty $lx $ly $macros] } {
          continue
        }
        set term_pin [redrive_sta_pin $term]
        set estimate [expr { [redrive_arrival $term_pin max] + $ps_per_um * $d / 1000.0 + $inverter_ps }]
        set gain [expr { $late - $estimate }]
        set earlier [expr { max(0.0, $early - [redrive_early $term_pin]) }]
        if { $gain < $gain_ps || $hold_slack - $earlier < $hold_margin } {
          continue
        }
        if { $best eq "" || -$gain < [lindex $best 0] } {
          set best [list [expr { -$gain }] $term $d $gain $earlier]
        }
      }
      if { $best ne "" } {
        set kind setup-inverter
      }
    }
    if { $best eq "" } {
      puts $out [format "redrive: %s (%s): no nearer point of its tree, left (driver %.1f um away)" $name $kind \
        [expr { $current_d / 1000.0 }]]
      continue
    }
    lassign $best score term d gain earlier
    lappend plans [list $name $kind $term $d $gain $earlier $current_d]
  }
  # one inverter for the loads of one net that take one point of the other polarity
  set inverters [dict create]
  foreach plan $plans {
    lassign $plan name kind term
    if { $kind eq "setup-inverter" } {
      set load [sta::sta_to_db_pin [sta::find_pin $name]]
      dict lappend inverters "[[$load getNet] getName] [$term getName /]" $name
    }
  }
  set inverter_nets [dict create]
  set made 0
  set block [ord::get_db_block]
  set inverter_master [[ord::get_db] findMaster $inverter]
  if { [dict size $inverters] > 0 && $inverter_master eq "NULL" } {
    error "redrive: no master $inverter"
  }
  # the moves, each checked again on the netlist as the earlier moves left it
  set moves {}
  set old_drivers {}
  foreach plan $plans {
    lassign $plan name kind term d gain earlier current_d
    set load [sta::sta_to_db_pin [sta::find_pin $name]]
    set old_net [$load getNet]
    if { [$term getInst] eq "NULL" || [$term getNet] eq "NULL" || [redrive_below [$load getInst] $term] } {
      puts $out "redrive: $name: its point [$term getName /] is no longer apart from it, left"
      continue
    }
    set new_net [$term getNet]
    if { $kind eq "setup-inverter" } {
      set key "[$old_net getName] [$term getName /]"
      set group [dict get $inverters $key]
      if { ![dict exists $inverter_nets $key] } {
        # placed at the loads' centre; the round's legalization moves it to a free site
        set sx 0
        set sy 0
        foreach member $group {
          lassign [redrive_xy [sta::sta_to_db_pin [sta::find_pin $member]]] mx my
          incr sx $mx
          incr sy $my
        }
        # a later pass of the round counts from 0 again
        set serial $made
        while { [$block findInst "redrive_inv_$serial"] ne "NULL" } {
          incr serial
        }
        set inst_name "redrive_inv_$serial"
        set inv [odb::dbInst_create $block $inverter_master $inst_name]
        if { $inv eq "NULL" } {
          error "redrive: could not make $inst_name"
        }
        $inv setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
        $inv setPlacementStatus PLACED
        set inv_net [odb::dbNet_create $block "${inst_name}_net"]
        [redrive_inv_term $inv A] connect $new_net
        [redrive_inv_term $inv Y] connect $inv_net
        dict set inverter_nets $key $inv_net
        incr made
      }
      set new_net [dict get $inverter_nets $key]
    }
    if { $new_net eq $old_net } {
      continue
    }
    set old_driver [redrive_driver $old_net]
    if { $old_driver ne "NULL" } {
      lappend old_drivers [[$old_driver getInst] getName]
    }
    $load disconnect
    $load connect $new_net
    lappend moves [list $name [$old_net getName] [$new_net getName] [expr { $d / 1000.0 }]]
    puts $out [format "redrive: %s (%s) from %s (driver %.1f um away) to %s at %.1f um, %.1f ps earlier late,\
      %.1f ps earlier early" $name $kind [$old_net getName] [expr { $current_d / 1000.0 }] [$term getName /] \
      [expr { $d / 1000.0 }] $gain $earlier]
  }
  # repeaters left without loads, up their chains
  set removed 0
  set open $old_drivers
  while { [llength $open] > 0 } {
    set inst_name [lindex $open 0]
    set open [lrange $open 1 end]
    set inst [[ord::get_db_block] findInst $inst_name]
    if { $inst eq "NULL" || ![redrive_repeater $inst] } {
      continue
    }
    set driver [redrive_term $inst out]
    if { $driver eq "NULL" } {
      continue
    }
    set net [$driver getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set input [redrive_term $inst in]
    set above ""
    if { $input ne "NULL" } {
      set above_term [redrive_driver [$input getNet]]
      if { $above_term ne "NULL" } {
        set above [[$above_term getInst] getName]
      }
    }
    puts $out "redrive: [$inst getName] ([[$inst getMaster] getName]) drives nothing now, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if { $above ne "" } {
      lappend open $above
    }
  }
  puts $out "redrive: [llength $moves] loads re-driven, $made inverters made, $removed repeaters removed"
  close $out
  puts [exec grep -E {^redrive: ([0-9]+ (setup|loads)|.* from )} $report]
  return $moves
}
