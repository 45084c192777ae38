# Cell area given back in a rerouting round of the ECO (eco_reroute.tcl): the routed utilization
# (cells and macros over the core) read 55.25% on run R28 against 53%, with the tree's 1,215 leaf
# clock gates (850 um2) and 10,342 hold buffers (754 um2) among the cells.
#
# Leaf clock gates (ECO_ICG_ROUND): the tree gives
# every gated cluster of registers an ICGx8DC (CLOCK_LEAF_GATE, 0.70 um2, 5.94 fF on CLK) whatever
# its size, and 326 of its 1,215 gates clock four registers or fewer (the tree of run R25). A
# non-DC gate of the kit (ICGx5: 0.32 um2, 2.20 fF on CLK) takes about 8 ps longer at such a load
# (SS, 20 ps input slew, 5.8 fF: 24.6 against 16.3 ps), so a small cluster, which its ICGx8DC clocks
# earlier than a full one, comes nearer the domain's mean clock arrival; the buffer that drives the
# gates sees less load, which lowers the slew at their clock pins (run R28: 73.3 ps at SS on 6 gate
# clock pins, against 60).
#
# A gate is swapped (replace_cell, so that its nets are routed again) only where, in this session's
# timing (the extraction of the round's input on unchanged nets), after the swap:
#   - its registers' mean late clock arrival stays at or below the mean of every core_clk register
#     clock pin's late arrival at the round's start (a later clock never passes the mean);
#   - no clock pin that it drives, and no clock gate beside it on its clock input's net, is over
#     the clock slew limit (ECO_ICG_CLOCK_SLEW_PS), unless it was before and is no worse;
#   - the worst setup slack stays at or above the lower of its value at the start and
#     ECO_SETUP_MARGIN, the worst hold slack at or above the lower of its start and
#     ECO_HOLD_MARGIN, and the count of pins over the slew limit does not grow.
# Otherwise the gate keeps its ICGx8DC. Gates are tried from the smallest cluster up. A swapped
# gate's nets are routed again, the net on its clock input among them: that round holds clock
# nets above the leaves to the clock range (eco_reroute.tcl).

proc eco_icg_late { pin_names } {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set late [get_property [sta::find_pin $name] arrival_max_rise]
    if { ![string is double -strict $late] || abs($late) > 1e20 } {
      continue
    }
    set sum [expr { $sum + $late }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

proc eco_icg_worst_slew { pin_names } {
  set worst 0.0
  foreach name $pin_names {
    set slew [get_property [sta::find_pin $name] slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# the clock pins that a gate's swap can slow: the registers behind it, and every load of the net
# on its clock input (the other gates and buffers of its driver)
proc eco_icg_watched_pins { inst } {
  set pins {}
  foreach term {GCLK CLK} {
    set net [[$inst findITerm $term] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        if { ![$iterm isOutputSignal] } {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc eco_icg_downsize { from_pattern to_cell clock_slew_limit setup_margin hold_margin report } {
  set block [ord::get_db_block]
  # one cell for each corner's library; replace_cell takes the first
  set to [lindex [get_lib_cells -quiet */$to_cell] 0]
  if { $to eq "" } {
    error "eco: no library cell $to_cell for the leaf clock gates"
  }
  set ps [sta::time_sta_ui 1e-12]
  set slew_limit [expr { $clock_slew_limit * $ps }]

  set registers {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    lappend registers [get_full_name $pin]
  }
  set mean [eco_icg_late $registers]
  if { $mean eq "" } {
    error "eco: no core_clk register clock pin has a late arrival"
  }
  set start_setup [worst_slack -max]
  set start_hold [worst_slack -min]
  set setup_floor [expr { min($start_setup, $setup_margin) }]
  set hold_floor [expr { min($start_hold, $hold_margin) }]
  set data_slews [sta::max_slew_violation_count]

  set gates {}
  foreach inst [$block getInsts] {
    if { ![string match $from_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { [llength $sinks] > 0 } {
      lappend gates [list [llength $sinks] [$inst getName] $sinks]
    }
  }
  set gates [lsort -integer -index 0 [lsort -index 1 $gates]]

  set out [open $report w]
  puts $out [format "# mean late core_clk register clock arrival %.1f ps; setup %.1f ps, hold %.1f ps, %d data slew pins at the start" \
    [expr { $mean / $ps }] [expr { $start_setup / $ps }] [expr { $start_hold / $ps }] $data_slews]
  puts $out "# gate registers master late_before late_after result"
  set swapped 0
  set area 0.0
  set reasons [dict create]
  foreach gate $gates {
    lassign $gate fanout name sinks
    set inst [$block findInst $name]
    set old_master [[$inst getMaster] getName]
    set sta_inst [sta::find_instance $name]
    set old_cell [lindex [get_lib_cells -quiet */$old_master] 0]
    set before [eco_icg_late $sinks]
    if { $before eq "" || $before >= $mean } {
      dict incr reasons "at or after the mean"
      puts $out [format "%s %d %s - - kept: at or after the mean" $name $fanout $old_master]
      continue
    }
    set watched [eco_icg_watched_pins $inst]
    set slew_before [eco_icg_worst_slew $watched]
    if { ![replace_cell $sta_inst $to] } {
      error "eco: $name ($old_master) cannot take $to_cell"
    }
    set after [eco_icg_late $sinks]
    set slew_after [eco_icg_worst_slew $watched]
    set reason ""
    if { $after eq "" } {
      set reason "no arrival after the swap"
    } elseif { $after > $mean } {
      set reason "past the mean"
    } elseif { $slew_after > $slew_limit && $slew_after > $slew_before } {
      set reason "clock slew"
    } elseif { [worst_slack -max] < $setup_floor } {
      set reason "setup"
    } elseif { [worst_slack -min] < $hold_floor } {
      set reason "hold"
    } elseif { [sta::max_slew_violation_count] > $data_slews } {
      set reason "data slew"
    }
    if { $reason ne "" } {
      if { ![replace_cell $sta_inst $old_cell] } {
        error "eco: $name cannot take $old_master back"
      }
      dict incr reasons $reason
      puts $out [format "%s %d %s %.1f %s kept: %s" $name $fanout $old_master [expr { $before / $ps }] \
        [expr { $after eq "" ? "-" : [format %.1f [expr { $after / $ps }]] }] $reason]
      continue
    }
    incr swapped
    set old_area [expr { double([[[ord::get_db] findMaster $old_master] getWidth]) }]
    set new_area [expr { double([[$inst getMaster] getWidth]) }]
    set area [expr { $area + ($old_area - $new_area) * [[$inst getMaster] getHeight] }]
    puts $out [format "%s %d %s %.1f %.1f swapped to %s" $name $fanout $old_master [expr { $before / $ps }] \
      [expr { $after / $ps }] $to_cell]
  }
  set units [$block getDbUnitsPerMicron]
  set saved [expr { $area / $units / $units }]
  set mean_after [eco_icg_late $registers]
  set summary [format "eco: leaf clock gates: %d of %d swapped to %s, %.1f um2 less; mean late register clock arrival %.1f to %.1f ps" \
    $swapped [llength $gates] $to_cell $saved [expr { $mean / $ps }] [expr { $mean_after / $ps }]]
  dict for {reason count} $reasons {
    append summary "; $count kept ($reason)"
  }
  puts $out "# $summary"
  close $out
  puts $summary
  return $swapped
}

# Hold buffers of the tree's and the global route's hold repairs (instances named hold*, both
# repaired to 10 ps on estimated wires) whose path keeps at least `limit` of hold slack without
# them, read on this session's timing as the slack through the buffer's input less the buffer's
# larger early delay (rise or fall), are removed: their loads take the buffer's input net. Only a
# buffer whose output leads through single loads to one endpoint (a register's or a macro's input)
# is read, and at most one buffer goes for each endpoint (the one with the most slack left), since
# two would take two delays off one path: on the tree's database, buffers taken only one of a run
# of adjacent hold buffers left the register file's write data, whose hold buffers stand on both
# sides of an inverter, 28.6 ps short. A buffer on a port's net stays. The round's hold repair
# (ECO_RR_HOLD) then reads the merged nets without wires (optimistic, as for every net that the
# round changes), and the next extraction judges them.
# the endpoint that a buffer's output reaches through single loads ("" if it fans out, meets a
# port or takes more than 16 cells)
proc eco_hold_endpoint { inst } {
  set out [$inst findITerm Y]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$out getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return ""
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [$cell getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] } {
      return "[$cell getName]/[[$load getMTerm] getName]"
    }
    set outs {}
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend outs $iterm
      }
    }
    if { [llength $outs] != 1 } {
      return ""
    }
    set out [lindex $outs 0]
  }
  return ""
}

proc eco_hold_trim { limit report } {
  set block [ord::get_db_block]
  set ps [sta::time_sta_ui 1e-12]
  set start_hold [worst_slack -min]
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set a [$inst findITerm A]
    set y [$inst findITerm Y]
    if { $a eq "NULL" || $y eq "NULL" || [$a getNet] eq "NULL" || [$y getNet] eq "NULL" } {
      continue
    }
    if { [llength [[$a getNet] getBTerms]] > 0 || [llength [[$y getNet] getBTerms]] > 0 } {
      continue
    }
    set pa [sta::find_pin "[$inst getName]/A"]
    set py [sta::find_pin "[$inst getName]/Y"]
    set slack [get_property $pa slack_min]
    set delay ""
    foreach edge {rise fall} {
      set ta [get_property $pa arrival_min_$edge]
      set ty [get_property $py arrival_min_$edge]
      if { ![string is double -strict $ta] || ![string is double -strict $ty] || abs($ta) > 1e20 || abs($ty) > 1e20 } {
        continue
      }
      set d [expr { $ty - $ta }]
      if { $delay eq "" || $d > $delay } {
        set delay $d
      }
    }
    if { ![string is double -strict $slack] || abs($slack) > 1e20 || $delay eq "" } {
      continue
    }
    lappend candidates [list [expr { ($slack - $delay) / $ps }] [$inst getName]]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
  set chosen [dict create]
  set endpoints [dict create]
  set chained 0
  set open 0
  foreach candidate $candidates {
    lassign $candidate left name
    if { $left < $limit } {
      break
    }
    set endpoint [eco_hold_endpoint [$block findInst $name]]
    if { $endpoint eq "" } {
      incr open
      continue
    }
    if { [dict exists $endpoints $endpoint] } {
      incr chained
      continue
    }
    dict set endpoints $endpoint $name
    dict set chosen $name $left
  }
  set out [open $report w]
  puts $out [format "# %d hold buffers read, %d with at least %.1f ps of hold slack left without them: %d on one endpoint with a chosen one, %d with no single endpoint; hold %.1f ps at the start" \
    [llength $candidates] [expr { [dict size $chosen] + $chained + $open }] $limit $chained $open [expr { $start_hold / $ps }]]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  dict for {name left} $chosen {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $units / $units }]
    puts $out [format "%s %s %.1f ps left, %d loads to %s" $name [$master getName] $left [llength $loads] [$in_net getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  set summary [format "eco: hold buffers: %d of %d removed, %.1f um2 less; hold %.1f ps before, %.1f ps after" \
    [dict size $chosen] [llength $candidates] $area [expr { $start_hold / $ps }] [expr { [worst_slack -min] / $ps }]]
  puts $out "# $summary"
  close $out
  puts $summary
  return [dict size $chosen]
}
