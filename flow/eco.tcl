# ECO on the routed database: the last setup, hold and slew misses, repaired with the extracted
# parasitics of the routed layout and routed again in place.
# Sourced after the fill stage's copy of the routed database (POST_DENSITY_FILL_TCL, stage 6_1_fill),
# so that the final report, the GDS and sign-off read the result. A round:
#  1. extract the routed layout (the platform's extraction rules) and read the result for each corner
#  2. stop if setup, hold and data slew meet (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, the SDC's limits)
#  3. take the fillers out, repair setup by Vt swaps (SLVT free), then by sizing, then slew and
#     hold, legalize only the new and resized cells, drop the wires of every net whose pins changed
#     or moved, give each new net the guides of the nets that it splits, route those nets in detail
#     and place the fillers again
# No incremental global route runs: on run R10's routed database it was still in maze routing after
# 45 minutes for 2,446 nets, even with five rounds against congestion, while the routed database
# keeps every net's guides.
# The resizer sees the extracted parasitics on the nets that it does not change and none on the
# nets that it makes, so each round is judged by the next round's extraction (the last by the final
# report's and by sign-off's), and ECO_ROUNDS rounds run at most. Every round writes its figures to
# the log ("eco: round N ...").

source $::env(FLOW_DIR)/slvt.tcl

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# the corners that the stage loaded
proc eco_corners { } {
  if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
    return $::env(CORNERS)
  }
  return {}
}

proc eco_extract { round } {
  if { $round == 0 && [eco_env ECO_SPEF_0 ""] ne "" } {
    # a test of the stage: the extraction of round 0 from an earlier run of it
    set spef $::env(ECO_SPEF_0)
    foreach corner [eco_corners] {
      read_spef -corner $corner $spef
    }
    if { [eco_corners] eq {} } {
      read_spef $spef
    }
    return
  }
  if { ![info exists ::eco_corner_defined] } {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco_$round.spef
  write_spef $spef
  set corners [eco_corners]
  if { $corners eq {} } {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  file delete -force $::env(DESIGN_NAME).totCap
}

# setup and hold slack in the SDC's units (ps), and the count of slew violations
proc eco_figures { round } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: round %d setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew and %d capacitance violations" \
    $round $setup $tns $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# a master's footprint: its name without the Vt, since the kit's cells of one function and size
# have the same outline and pins in every Vt
proc eco_footprint { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "" name
  return $name
}

# every placed instance's footprint and location, and every signal net's pins
proc eco_snapshot { } {
  set insts [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName /]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# the nets whose pins changed, or whose instances were added, resized or moved (a Vt swap alone
# keeps the wires)
proc eco_touched_nets { before } {
  lassign $before insts nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $insts $name] && [dict get $insts $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $touched $name] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName /]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if { ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins] } {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# Guides for the nets that the round made: a new net takes the guides of the old nets that it
# reaches through its pins, through chains of new buffers too, since it carries part of their
# connections; its route then stays within the area that the global route gave them.
proc eco_guides { before } {
  lassign $before insts nets
  set block [ord::get_db_block]
  # the old net of every old pin
  set old_net [dict create]
  dict for {name pins} $nets {
    foreach pin $pins {
      dict set old_net $pin $name
    }
  }
  set made 0
  set without 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $nets [$net getName]] || [llength [$net getGuides]] > 0 } {
      continue
    }
    # breadth-first over new instances from this net to old pins
    set sources [dict create]
    set seen_nets [list [$net getName]]
    set queue [list $net]
    while { [llength $queue] > 0 } {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        set pin [$iterm getName /]
        set inst [$iterm getInst]
        if { [dict exists $insts [$inst getName]] } {
          if { [dict exists $old_net $pin] } {
            dict set sources [dict get $old_net $pin] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net ne "NULL" && ![$other_net isSpecial] && [$other_net getName] ni $seen_nets } {
            lappend seen_nets [$other_net getName]
            lappend queue $other_net
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if { [dict exists $old_net [$bterm getName]] } {
          dict set sources [dict get $old_net [$bterm getName]] 1
        }
      }
    }
    set copied 0
    foreach source [dict keys $sources] {
      set source_net [$block findNet $source]
      if { $source_net eq "NULL" } {
        continue
      }
      foreach guide [$source_net getGuides] {
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
        incr copied
      }
    }
    if { $copied == 0 } {
      incr without
    } else {
      incr made
    }
  }
  if { $without > 0 } {
    error "eco: $without new nets reach no old net with guides"
  }
  return $made
}

proc eco_round { round } {
  set block [ord::get_db_block]
  set before [eco_snapshot]
  remove_fillers
  # The resizer's setup repair stops with a crash (signal 11) on a database read from disk unless
  # the global router's incremental mode has started; the round never ends it (see above).
  global_route -start_incremental
  slvt_allow

  # Slew and capacitance first: after a setup repair the resizer builds the buffer trees from the
  # global router's state and stopped there (RSZ-0074, run R10's database).
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose -slew_margin [eco_env ECO_SLEW_MARGIN 0] -cap_margin [eco_env ECO_SLEW_MARGIN 0]
  set_case_analysis 0 [get_ports scan_mode]

  # Setup by Vt swaps first: a cell of another Vt has the same footprint and pins, so its wires stay.
  repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down -skip_last_gasp \
    -skip_buffer_removal -max_iterations [eco_env ECO_SETUP_ITERATIONS 300] -repair_tns 100
  puts [format "eco: round %d after the Vt swaps setup %.1f ps" $round [worst_slack -max]]
  # then sizing and buffers where Vt swaps were not enough, whose nets are routed again
  if { [worst_slack -max] < 0 } {
    repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] \
      -max_iterations [eco_env ECO_SIZE_ITERATIONS 100] -skip_buffer_removal -skip_pin_swap \
      -skip_gate_cloning
  }
  repair_timing -hold -verbose -hold_margin [eco_env ECO_HOLD_MARGIN 3] \
    -max_iterations [eco_env ECO_HOLD_ITERATIONS 300]
  puts [format "eco: round %d after repair setup %.1f ps, hold %.1f ps (new nets without parasitics)" \
    $round [worst_slack -max] [worst_slack -min]]

  # only the new and resized cells move: the rest, Vt swaps included, stay where the routes expect them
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
  set clock_touched 0
  foreach net $touched {
    if { [$net getSigType] eq "CLOCK" } {
      incr clock_touched
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set guided [eco_guides $before]
  puts "eco: round $round rerouting [llength $touched] nets ($clock_touched clock nets), $guided new nets\
    guided by the nets that they split"

  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${round}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
    -droute_end_iter [eco_env ECO_ROUTE_END_ITERATION 19] -verbose 1
  if { ![design_is_routed] } {
    error "eco: round $round left unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_${round}_routed.odb
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
}

# The same cell in another Vt (R, L or SL), or "" if the kit has none loaded.
proc eco_vt_cell { lib_cell vt } {
  set name [get_name $lib_cell]
  if { ![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" other] || $other eq $name } {
    return ""
  }
  set cells [get_lib_cells -quiet */$other]
  if { [llength $cells] == 0 } {
    return ""
  }
  return [lindex $cells 0]
}

# whether the instance may change Vt here: not a macro, a clock tree cell or a clock gate
proc eco_vt_free { inst } {
  # the database keeps bus brackets in instance names escaped, so the instance is mapped, not found
  set db_inst [sta::sta_to_db_inst $inst]
  if { $db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock] } {
    return 0
  }
  if { [string match ICG* [[$db_inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] } {
      return 0
    }
  }
  return 1
}

# Data slew by Vt: the driver of every pin over the limit takes SLVT, whose stronger output gives a
# sharper edge on the same wire. Nets whose driver is SLVT already need a buffer, which this stage
# does not route. Returns the instances swapped.
proc eco_slew_vt { } {
  set report $::env(REPORTS_DIR)/6_0_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set in [open $report]
  set drivers [dict create]
  set pins 0
  while { [gets $in line] >= 0 } {
    if { ![regexp {\(VIOLATED\)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin_name] } {
      close $in
      error "eco: unparsed line in $report: $line"
    }
    incr pins
    set slash [string last / $pin_name]
    set db_inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $slash < 0 || $db_inst eq "NULL" } {
      # a port
      continue
    }
    set iterm [$db_inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      close $in
      error "eco: no pin or net for $pin_name in $report"
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        dict set drivers [[$other getInst] getName] 1
      }
    }
  }
  close $in
  set swapped {}
  set already 0
  foreach name [dict keys $drivers] {
    set inst [sta::find_instance $name]
    if { $inst eq "NULL" || ![eco_vt_free $inst] } {
      continue
    }
    set cell [$inst liberty_cell]
    if { [string match *_SL [get_name $cell]] } {
      incr already
      continue
    }
    set faster [eco_vt_cell $cell SL]
    if { $faster eq "" || [get_property $faster dont_use] } {
      continue
    }
    replace_cell $inst $faster
    lappend swapped [get_full_name $inst]
  }
  puts "eco: $pins pins over the slew limit, [dict size $drivers] drivers, [llength $swapped] swapped\
    to SLVT, $already SLVT already"
  return $swapped
}

# the worst setup slack through an instance's outputs (ps)
proc eco_output_setup { inst } {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Hold by Vt: on each path short of ECO_HOLD_MARGIN, the launching register and the data path's
# cells take RVT, the slowest Vt (an LVT scan flop's clock-to-QN grows by about 6 ps at FF and 18
# ps at SS), where the worst setup slack through the cell is at least ECO_HOLD_SETUP_SLACK ps before
# the swap and ECO_SETUP_MARGIN after it; rounds go on while any cell changes. A round that takes
# the worst setup slack below both its start and ECO_SETUP_MARGIN is taken back and ends the repair.
# Cells in keep (the slew swaps) stay.
proc eco_hold_vt { keep } {
  set margin [eco_env ECO_HOLD_MARGIN 3]
  set setup_margin [eco_env ECO_SETUP_MARGIN 5]
  set need [eco_env ECO_HOLD_SETUP_SLACK 25]
  set total 0
  for { set round 0 } { $round < [eco_env ECO_HOLD_VT_ROUNDS 4] } { incr round } {
    set setup_before [worst_slack -max]
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    set candidates [dict create]
    foreach path_end $ends {
      set end_inst [[$path_end pin] instance]
      # a path's pins run from its endpoint back to the clock source: the data path's cells come
      # first, and the launching register's clock pin ends it
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if { $inst eq "NULL" || [$inst liberty_cell] eq "NULL" } {
          break
        }
        if { [$pin is_load] && [string match */CLK [get_full_name $pin]] } {
          if { [regexp {^(SDF|DFF)} [get_name [$inst liberty_cell]]] } {
            dict set candidates [get_full_name $inst] $inst
          }
          break
        }
        if { $inst eq $end_inst || ![$pin is_driver] } {
          continue
        }
        dict set candidates [get_full_name $inst] $inst
      }
    }
    set changed {}
    dict for {name inst} $candidates {
      if { $name in $keep || ![eco_vt_free $inst] } {
        continue
      }
      set cell [$inst liberty_cell]
      if { [string match *_R [get_name $cell]] } {
        continue
      }
      set slower [eco_vt_cell $cell R]
      if { $slower eq "" } {
        continue
      }
      if { [eco_output_setup $inst] < $need } {
        continue
      }
      replace_cell $inst $slower
      # taken back at once where the slower cell leaves its outputs short of setup
      if { [eco_output_setup $inst] < $setup_margin } {
        replace_cell $inst $cell
        continue
      }
      lappend changed [list $inst $cell]
    }
    if { [llength $changed] == 0 } {
      break
    }
    if { [worst_slack -max] < min($setup_before, $setup_margin) } {
      foreach change $changed {
        replace_cell {*}$change
      }
      puts "eco: hold round $round, [llength $changed] swaps to RVT taken back, setup would fall below\
        $setup_margin ps"
      break
    }
    incr total [llength $changed]
    puts [format "eco: hold round %d, %d paths short, %d cells to RVT, hold %.1f ps, setup %.1f ps" \
      $round [llength $ends] [llength $changed] [worst_slack -min] [worst_slack -max]]
  }
  return $total
}

# A round of Vt swaps alone: no cell moves and no net changes. The resizer needs the global
# router's incremental mode (see above), which dropped the wires of every net on a swapped cell
# (2,149 nets open in run R13's first try), so the swaps chosen here are applied by a separate
# OpenROAD process to the routed database as it was read, whose wires, fillers and extraction then
# stay valid; the figures after the round are those of this session, with the extraction.
proc eco_round_vt { round } {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  slvt_allow
  repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down -skip_last_gasp \
    -skip_buffer_removal -max_iterations [eco_env ECO_SETUP_ITERATIONS 300] -repair_tns 100
  puts [format "eco: round %d after the setup Vt swaps setup %.1f ps, hold %.1f ps" $round \
    [worst_slack -max] [worst_slack -min]]
  set slew_swapped [eco_slew_vt]
  puts "eco: round $round hold Vt swaps: [eco_hold_vt $slew_swapped]"
  eco_figures $round
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      error "eco: the Vt round made instance $name"
    }
    set master [[$inst getMaster] getName]
    if { $master ne [dict get $masters $name] } {
      if { [eco_footprint [$inst getMaster]] ne [regsub {_ASAP7_75t_(SL|L|R)$} [dict get $masters $name] ""] } {
        error "eco: $name went from [dict get $masters $name] to $master, not a Vt swap"
      }
      lappend swaps [list $name $master]
    }
  }
  set list_file $::env(RESULTS_DIR)/6_0_eco_${round}_swaps.txt
  set out [open $list_file w]
  foreach swap $swaps {
    puts $out $swap
  }
  close $out
  set script $::env(RESULTS_DIR)/6_0_eco_${round}_apply.tcl
  set out [open $script w]
  puts $out "read_db {$::env(RESULTS_DIR)/5_route.odb}"
  puts $out "set block \[ord::get_db_block\]"
  puts $out "set db \[ord::get_db\]"
  puts $out "set count 0"
  puts $out "set in \[open {$list_file}\]"
  puts $out "while { \[gets \$in line\] >= 0 } {"
  puts $out "  lassign \$line name master"
  puts $out "  set inst \[\$block findInst \$name\]"
  puts $out "  set new \[\$db findMaster \$master\]"
  puts $out "  if { \$inst eq \"NULL\" || \$new eq \"NULL\" } { error \"eco apply: \$name or \$master not found\" }"
  puts $out "  if { !\[\$inst swapMaster \$new\] } { error \"eco apply: \$name could not take \$master\" }"
  puts $out "  incr count"
  puts $out "}"
  puts $out "close \$in"
  puts $out "set open 0"
  puts $out "foreach net \[\$block getNets\] {"
  puts $out "  if { !\[\$net isSpecial\] && \[llength \[\$net getITerms\]\] + \[llength \[\$net getBTerms\]\] > 1 && \[\$net getWire\] eq \"NULL\" } { incr open }"
  puts $out "}"
  puts $out "if { \$open > 0 } { error \"eco apply: \$open nets without wires\" }"
  puts $out "puts \"eco apply: \$count Vt swaps on the routed database, every net keeps its wires\""
  puts $out "write_db {$::env(RESULTS_DIR)/6_1_fill.odb}"
  close $out
  puts "eco: round $round, [llength $swaps] Vt swaps written to $list_file"
  set log [exec openroad -no_init -no_splash -exit $script 2>@1]
  puts $log
  if { ![regexp {eco apply: (\d+) Vt swaps} $log -> applied] || $applied != [llength $swaps] } {
    error "eco: the swaps were not applied to the routed database"
  }
}

set_propagated_clock [all_clocks]
set rounds [eco_env ECO_ROUNDS 2]
if { ![eco_env ECO_REROUTE 1] } {
  # Vt swaps only, on the extraction of the routed database
  eco_extract 0
  eco_figures 0
  eco_round_vt 1
  # 6_1_fill.odb is the routed database with the swaps (eco_round_vt); this session's copy has lost
  # the wires of the swapped cells' nets and is not written
  return
}
set round 0
while { 1 } {
  # the last round's result is extracted and timed by the final report and by sign-off
  if { $round > 0 && $round >= $rounds } {
    puts "eco: $rounds rounds run; the final report extracts the result"
    break
  }
  eco_extract $round
  lassign [eco_figures $round] setup hold slews caps
  if { $setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 } {
    puts "eco: round $round meets setup, hold and the slew and capacitance limits"
    break
  }
  if { $round >= $rounds } {
    puts "eco: $rounds rounds run, misses left"
    break
  }
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  incr round
  eco_round $round
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
