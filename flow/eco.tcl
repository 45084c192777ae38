# ECO on the routed database: the last setup, hold and slew misses, repaired with the extracted
# parasitics of the routed layout.
# Sourced after the fill stage's copy of the routed database (POST_DENSITY_FILL_TCL, stage 6_1_fill),
# so that the final report, the GDS and sign-off read the result (6_1_fill.odb).
#  1. extract the routed layout (the platform's extraction rules) and read the result for each corner
#  2. the Vt round (eco_round_vt): setup, slew and hold repaired by Vt swaps alone, which change no
#     wire; a separate OpenROAD process applies them to the routed database
#  3. with ECO_REROUTE = 1, the rerouting round (eco_reroute.tcl, a process of its own on the Vt
#     round's result): buffers on detoured nets, slew, setup and hold repair with new and resized
#     cells, the changed nets routed again globally and in detail, and the V1 corner check
# The resizer sees the extracted parasitics on the nets that it does not change and none on the
# nets that it makes, so each round is judged by the next extraction (the last by the final
# report's and by sign-off's). Every round writes its figures to the log ("eco: round ...").

source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/slvt.tcl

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
  set log [exec [eco_env OPENROAD_EXE openroad] -no_init -no_splash -exit $script 2>@1]
  puts $log
  if { ![regexp {eco apply: (\d+) Vt swaps} $log -> applied] || $applied != [llength $swaps] } {
    error "eco: the swaps were not applied to the routed database"
  }
}

# ECO_RR_FIRST_ROUND above 1, a test of the stage: the Vt round and the rerouting rounds before
# that one are left out, and the first round run starts from the routed database that the last
# one left out saved (6_0_eco_rr*_final.odb)
set first_round [eco_env ECO_RR_FIRST_ROUND 1]
if { $first_round == 1 } {
  set_propagated_clock [all_clocks]
  eco_extract 0
  eco_figures 0
  eco_round_vt 1
}
# 6_1_fill.odb is now the routed database with the swaps (eco_round_vt); this session's copy has
# lost the wires of the swapped cells' nets and is not written

# The pins that a detailed route's log names in DRT-1231 (a pin without an access point).
proc eco_drt_1231_pins { log } {
  set pins {}
  set in [open $log]
  while { [gets $in line] >= 0 } {
    # the router's own message; the route script's lines name DRT-1231 too
    if { ![string match {\[ERROR DRT-1231\]*} $line] } {
      continue
    }
    if { ![regexp {Pin (\S+) does not have access point} $line -> pin_name] } {
      close $in
      error "eco: unparsed DRT-1231 line in $log: $line"
    }
    lappend pins $pin_name
  }
  close $in
  return $pins
}

# One OpenROAD process; returns 1 if it ended without an error.
proc eco_child { script log } {
  set threads [eco_env NUM_CORES 1]
  set failed [catch { exec [eco_env OPENROAD_EXE openroad] -no_init -no_splash -exit -threads $threads \
    $::env(FLOW_DIR)/$script >& $log } message]
  if { $failed } {
    puts "eco: $script failed: $message (log $log)"
    puts [exec tail -n 20 $log]
  }
  return [expr { !$failed }]
}

# ECO_RR_ROUNDS rerouting rounds, each on the last one's routed database. The round works with
# the extraction of its input on every net that it leaves and with no wire on the nets that it
# makes or changes, so that its own reading is optimistic there: in run R21 the first round read
# setup +1.9 ps and no slew miss, and sign-off read -12.6 ps (the enables of bank 7's port gates,
# behind the loads that the round had hung on their tree) and 9 slew misses, 4 of them on nets
# the round had changed. A second round starts from an extraction of the first one's route
# (eco_extract.tcl, a process of its own, since an extraction in a session that routes in detail
# made millions of markers in runs R13 and R15).
proc eco_rr_round { round seed } {
  set tag [expr { $round == 1 ? "rr" : "rr$round" }]
  set log $::env(LOG_DIR)/6_0_eco_$tag.log
  if { $round == 1 } {
    # the round's input has the wires of round 0's extraction (a Vt swap moves none)
    set ::env(ECO_RR_SPEF) [eco_env ECO_SPEF_0 $::env(RESULTS_DIR)/6_0_eco_0.spef]
  } else {
    set last [expr { $round == 2 ? "rr" : "rr[expr { $round - 1 }]" }]
    set input_odb 6_0_eco_${last}_final.odb
    if { ![file exists $::env(RESULTS_DIR)/$input_odb] } {
      error "eco: round $tag needs the last round's routed database $input_odb"
    }
    set ::env(ECO_EXTRACT_IN) $input_odb
    set ::env(ECO_EXTRACT_OUT) $::env(RESULTS_DIR)/6_0_eco_${tag}.spef
    set extract_log $::env(LOG_DIR)/6_0_eco_${tag}_extract.log
    puts "eco: round $tag extraction of the last round's route, log $extract_log"
    if { ![eco_child eco_extract.tcl $extract_log] || ![file exists $::env(ECO_EXTRACT_OUT)] } {
      error "eco: the extraction for round $tag failed"
    }
    set ::env(ECO_RR_SPEF) $::env(ECO_EXTRACT_OUT)
  }
  set ::env(ECO_RR_IN) [expr { $round == 1 ? "6_1_fill.odb" : $input_odb }]
  set ::env(ECO_RR_SKIP_IF_CLEAN) [expr { $round > 1 }]
  set ::env(ECO_RR_TAG) $tag
  set ::env(ECO_RR_ROUND) $round
  set ::env(ECO_RR_PLACED) 6_0_eco_${tag}_placed.odb
  puts "eco: rerouting round $tag in a process of its own, log $log"
  if { ![eco_child eco_reroute.tcl $log] } {
    error "eco: the rerouting round $tag failed"
  }
  set text [exec grep "^eco: " $log]
  puts $text
  if { [regexp {eco: round rr input is clean} $text] } {
    file copy -force $::env(RESULTS_DIR)/$input_odb $::env(RESULTS_DIR)/6_1_fill.odb
    puts "eco: round $tag left out, $input_odb is the stage's result"
    return 0
  }
  if { ![regexp {eco: round rr placed and globally routed} $text] } {
    error "eco: the rerouting round $tag wrote no database"
  }
  # the detailed route: a process per pass and per try (eco_route.tcl)
  set input $::env(ECO_RR_PLACED)
  set written 0
  for { set pass 1 } { $pass <= [eco_env ECO_V1_PASSES 2] && !$written } { incr pass } {
    set drops $seed
    for { set try 0 } { 1 } { incr try } {
      set drop_file $::env(RESULTS_DIR)/6_0_eco_${tag}_drop_${pass}.txt
      set out [open $drop_file w]
      foreach pin $drops {
        puts $out $pin
      }
      close $out
      set ::env(ECO_RR_PASS) $pass
      set ::env(ECO_RR_ROUTE_IN) $input
      set ::env(ECO_RR_ROUTE_OUT) 6_0_eco_${tag}_routed_${pass}.odb
      set ::env(ECO_RR_DROP_PINS) $drop_file
      set route_log $::env(LOG_DIR)/6_0_eco_${tag}_route_${pass}_${try}.log
      puts "eco: route pass $pass try $try, log $route_log, [llength $drops] DRT-1231 pins' nets dropped"
      set ok [eco_child eco_route.tcl $route_log]
      if { [catch { exec grep -a "^eco: route" $route_log } text] } {
        set text ""
      }
      puts $text
      if { $ok } {
        break
      }
      set new {}
      foreach pin [eco_drt_1231_pins $route_log] {
        if { $pin ni $drops } {
          lappend new $pin
        }
      }
      if { $new eq {} } {
        error "eco: route pass $pass try $try failed, and not on a new DRT-1231 pin"
      }
      if { $try >= [eco_env ECO_ROUTE_RETRIES 4] } {
        error "eco: route pass $pass stopped on DRT-1231 in [expr { $try + 1 }] tries"
      }
      lappend drops {*}$new
      puts "eco: route pass $pass try $try stopped on DRT-1231 at $new"
    }
    if { [regexp {round rr written} $text] } {
      set written 1
    } elseif { [regexp {written for another pass} $text] } {
      set input $::env(ECO_RR_ROUTE_OUT)
    } else {
      error "eco: route pass $pass wrote no database"
    }
  }
  if { !$written } {
    error "eco: the rerouting round $tag's route wrote no final database"
  }
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_0_eco_${tag}_final.odb
  return 1
}

if { [eco_env ECO_REROUTE 0] } {
  # ECO_RR_DROP_SEED: a file in the flow folder with a pin a line (database names), pins that
  # earlier routes of this placement named in DRT-1231; the first try of each pass drops their
  # nets' wires at once, instead of stopping on them (about 10 to 20 minutes a try in runs R19 and
  # R20). A seed pin that the database does not hold is left out.
  set seed {}
  set seed_names {}
  if { [eco_env ECO_RR_DROP_SEED ""] ne "" } {
    set in [open [file join $::env(FLOW_DIR) $::env(ECO_RR_DROP_SEED)]]
    while { [gets $in line] >= 0 } {
      set line [string trim $line]
      if { $line ne "" && ![string match #* $line] } {
        lappend seed_names $line
      }
    }
    close $in
  }
  foreach pin_name $seed_names {
    set slash [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $slash < 0 || $inst eq "NULL" || [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] eq "NULL" } {
      puts "eco: seed pin $pin_name is not in the database, left out"
      continue
    }
    lappend seed $pin_name
  }
  puts "eco: [llength $seed] seed pins for the route's drop list"
  for { set round $first_round } { $round <= [eco_env ECO_RR_ROUNDS 1] } { incr round } {
    if { ![eco_rr_round $round $seed] } {
      break
    }
  }
}
