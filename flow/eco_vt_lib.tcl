# Vt rounds of the ECO (eco.tcl, and its final Vt round eco_vt_final.tcl): setup, slew and hold
# repaired by Vt swaps alone, which change no wire; a separate OpenROAD process applies the swaps
# to the routed database that the round read.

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
# does not route. A swap that takes the worst setup slack below both its value before the swap and
# ECO_SETUP_MARGIN is taken back at once; the log names the ECO_SLEW_VT_REPORT worst of them.
# Returns the instances swapped.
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
  set setup_margin [eco_env ECO_SETUP_MARGIN 5]
  set taken_back {}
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
    set setup_before [worst_slack -max]
    replace_cell $inst $faster
    set setup_after [worst_slack -max]
    if { $setup_after < $setup_before && $setup_after < $setup_margin } {
      replace_cell $inst $cell
      lappend taken_back [list [expr { $setup_after - $setup_before }] [get_full_name $inst] \
        [get_name $cell] [get_name $faster]]
      continue
    }
    lappend swapped [get_full_name $inst]
  }
  puts "eco: $pins pins over the slew limit, [dict size $drivers] drivers, [llength $swapped] swapped\
    to SLVT, $already SLVT already, [llength $taken_back] taken back for setup"
  set shown 0
  foreach back [lsort -real -index 0 $taken_back] {
    if { $shown >= [eco_env ECO_SLEW_VT_REPORT 10] } {
      break
    }
    lassign $back loss name from to
    puts [format "eco: slew swap taken back: %s %s to %s would cost %.1f ps of worst setup" $name $from $to \
      [expr { -$loss }]]
    incr shown
  }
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
    set slews [sta::max_slew_violation_count]
    set slew_back 0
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
      # or adds a pin over the slew limit (in run R19 three flop inputs stayed 0.2 to 1.3 ps over
      # it behind BUFx2 and BUFx3 drivers that this round had made RVT)
      if { [sta::max_slew_violation_count] > $slews } {
        replace_cell $inst $cell
        incr slew_back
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
    puts [format "eco: hold round %d, %d paths short, %d cells to RVT (%d more taken back for slew), hold %.1f ps,\
      setup %.1f ps" $round [llength $ends] [llength $changed] $slew_back [worst_slack -min] [worst_slack -max]]
  }
  return $total
}

# A round of Vt swaps alone: no cell moves and no net changes. The resizer needs the global
# router's incremental mode, which dropped the wires of every net on a swapped cell
# (2,149 nets open in run R13's first try), so the swaps chosen here are applied by a separate
# OpenROAD process to the routed database as it was read, whose wires, fillers and extraction then
# stay valid; the figures after the round are those of this session, with the extraction.
# The round reads the routed database input (in the results folder) with its extraction loaded, and
# the swaps are applied to input and written to 6_1_fill.odb; iterations bounds the setup repair.
proc eco_round_vt { round input iterations } {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  slvt_allow
  repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down -skip_last_gasp \
    -skip_buffer_removal -max_iterations $iterations -repair_tns 100
  puts [format "eco: round %s after the setup Vt swaps setup %.1f ps, hold %.1f ps" $round \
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
  puts $out "read_db {$::env(RESULTS_DIR)/$input}"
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
  set log [exec [eco_env OPENROAD_EXE openroad] -no_init -no_splash -exit $script 2>@1]
  puts $log
  if { ![regexp {eco apply: (\d+) Vt swaps} $log -> applied] || $applied != [llength $swaps] } {
    error "eco: the swaps were not applied to the routed database"
  }
}
