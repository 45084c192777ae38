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
source $::env(FLOW_DIR)/eco_vt_lib.tcl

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


# ECO_RR_FIRST_ROUND above 1, a test of the stage: the Vt round and the rerouting rounds before
# that one are left out, and the first round run starts from the routed database that the last
# one left out saved (6_0_eco_rr*_final.odb)
set first_round [eco_env ECO_RR_FIRST_ROUND 1]
if { $first_round == 1 } {
  set_propagated_clock [all_clocks]
  eco_extract 0
  eco_figures 0
  eco_round_vt 1 5_route.odb [eco_env ECO_SETUP_ITERATIONS 300]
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
# a rerouting round's tag in file names: rr, rr2, rr3 ...
proc eco_rr_tag { round } {
  return [expr { $round == 1 ? "rr" : "rr$round" }]
}

proc eco_rr_round { round seed } {
  set tag [eco_rr_tag $round]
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
  # the routed database of the last round that ran (a round left out as clean leaves its input,
  # the round before's); in a test that starts at a later round, the round before that one's
  set last_final ""
  if { $first_round > 1 } {
    set last_final 6_0_eco_[eco_rr_tag [expr { $first_round - 1 }]]_final.odb
  }
  for { set round $first_round } { $round <= [eco_env ECO_RR_ROUNDS 1] } { incr round } {
    if { ![eco_rr_round $round $seed] } {
      break
    }
    set last_final 6_0_eco_[eco_rr_tag $round]_final.odb
  }

  # With ECO_FINAL_VT = 1 a last Vt round reads an extraction of the last rerouting round's route
  # and applies its swaps to that routed database (eco_vt_final.tcl, in processes of its own), so
  # that the buffers and re-driven nets of the rerouting rounds take SLVT where setup or slew needs
  # it, and RVT where hold does.
  if { [eco_env ECO_FINAL_VT 0] } {
    if { $last_final eq "" || ![file exists $::env(RESULTS_DIR)/$last_final] } {
      error "eco: the final Vt round needs the last rerouting round's routed database ($last_final)"
    }
    set ::env(ECO_EXTRACT_IN) $last_final
    set ::env(ECO_EXTRACT_OUT) $::env(RESULTS_DIR)/6_0_eco_vt_final.spef
    set extract_log $::env(LOG_DIR)/6_0_eco_vt_final_extract.log
    puts "eco: final Vt round, extraction of $last_final, log $extract_log"
    file delete -force $::env(ECO_EXTRACT_OUT)
    if { ![eco_child eco_extract.tcl $extract_log] || ![file exists $::env(ECO_EXTRACT_OUT)] } {
      error "eco: the extraction for the final Vt round failed"
    }
    set ::env(ECO_VT_IN) $last_final
    set ::env(ECO_VT_SPEF) $::env(ECO_EXTRACT_OUT)
    set log $::env(LOG_DIR)/6_0_eco_vt_final.log
    puts "eco: final Vt round in a process of its own, log $log"
    if { ![eco_child eco_vt_final.tcl $log] } {
      error "eco: the final Vt round failed"
    }
    set text [exec grep "^eco" $log]
    puts $text
    if { ![regexp {eco apply: (\d+) Vt swaps} $text] || ![regexp {eco: final Vt round written} $text] } {
      error "eco: the final Vt round wrote no database"
    }
  }
}
