# ECO round with new and resized cells on the routed database, run by eco.tcl in an OpenROAD
# process of its own after the Vt round (ECO_REROUTE = 1), on the Vt round's result.
#  1. load ECO_RR_IN (the routed database with the Vt swaps) and read ECO_RR_SPEF, the extraction
#     that the Vt round made of the same wires, for each corner
#  2. take the fillers out and start the global router's incremental mode
#  3. with ECO_REDRIVE = 1, re-drive the loads of short setup endpoints and of slew misses from a
#     nearer point of their own repeater tree (eco_redrive.tcl); with ECO_RR_REPAIR = 1, buffer the
#     detoured nets whose pins miss the slew limit (detour_lib.tcl), then repair slew and
#     capacitance, setup (sizing and buffers) and hold with the extracted parasitics; with
#     ECO_RR_REPAIR = 0, ECO_RR_DETOUR, ECO_RR_SIZE and ECO_RR_HOLD choose the buffers on detoured
#     and long nets, the sizing of short setup paths and the hold buffers alone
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
source $::env(FLOW_DIR)/detour_lib.tcl
source $::env(FLOW_DIR)/eco_redrive.tcl
source $::env(FLOW_DIR)/eco_area.tcl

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
lassign [eco_figures rr_start] start_setup start_hold start_slews start_caps
# a later round whose input already meets setup, hold and the slew and capacitance limits in its
# extraction changes nothing
if { [eco_env ECO_RR_SKIP_IF_CLEAN 0] && $start_setup >= 0 && $start_hold >= 0 && $start_slews == 0 \
  && $start_caps == 0 } {
  puts "eco: round rr input is clean, nothing changed"
  exit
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
# A round that swaps leaf clock gates routes again the clock nets that drive them, which the
# flow's global route held to the clock range (route_layers.tcl); such a round holds them there too.
if { [eco_env ECO_ICG_ROUND 0] > 0 && [eco_env ECO_RR_ROUND 1] >= [eco_env ECO_ICG_ROUND 0] } {
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_ROUTE_LAYERS)
}
global_route -start_incremental -allow_congestion
# The stages of the flow bar DONT_USE_CELLS themselves (the platform's weak x1p and xp cells among
# them); this process did not, and in run R16 the repair here put twelve HB1xp67 cells on the
# layout, one of them driving 56 fF at 1.35 ns of slew on the worst setup path (-565 ps).
set_dont_use $::env(DONT_USE_CELLS)
slvt_allow

# The data slew limit of the constraints, read from their text, and with ECO_RR_SLEW_MARGIN_PS a
# tighter one for the re-driving and the buffers of this round: the final report's extraction and
# sign-off read some pins 0.2 to 4 ps slower than this round's estimate does (run R19: three flop
# inputs 0.2 to 1.3 ps over that this round's reading had under the limit). The constraints' limit
# is set again before the round's figures.
proc eco_rr_slew_limit { } {
  set sdc $::env(RESULTS_DIR)/5_route.sdc
  set in [open $sdc]
  set text [read $in]
  close $in
  if { ![regexp {\nset_max_transition ([0-9.]+) \[current_design\]} $text -> limit] } {
    error "eco: no design slew limit (set_max_transition ... \[current_design\]) in $sdc"
  }
  return $limit
}
set slew_limit [eco_rr_slew_limit]
set slew_target [expr { $slew_limit - [eco_env ECO_RR_SLEW_MARGIN_PS 0] }]
if { $slew_target < $slew_limit } {
  set_max_transition $slew_target [current_design]
  puts "eco: round rr aims at a data slew of $slew_target ps (limit $slew_limit ps):\
    [sta::max_slew_violation_count] pins over it"
}

# With ECO_ICG_ROUND above 0, rounds from that one on give the leaf clock gates of small clusters
# the smaller ECO_ICG_CELL where that keeps the clock slew, setup, hold and data slew (eco_area.tcl)
if { [eco_env ECO_ICG_ROUND 0] > 0 && [eco_env ECO_RR_ROUND 1] >= [eco_env ECO_ICG_ROUND 0] } {
  eco_icg_downsize [eco_env ECO_ICG_FROM ICGx8DC_ASAP7_75t_SL] [eco_env ECO_ICG_CELL ICGx5_ASAP7_75t_SL] \
    [eco_env ECO_ICG_CLOCK_SLEW_PS 60] [eco_env ECO_SETUP_MARGIN 5] [eco_env ECO_HOLD_MARGIN 3] \
    $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_icg.rpt
  eco_figures rr_after_icg
}
# With ECO_HOLD_TRIM_ROUND above 0, rounds from that one on remove the hold buffers whose paths
# keep ECO_HOLD_TRIM_PS of hold slack without them (eco_area.tcl)
if { [eco_env ECO_HOLD_TRIM_ROUND 0] > 0 && [eco_env ECO_RR_ROUND 1] >= [eco_env ECO_HOLD_TRIM_ROUND 0] } {
  eco_hold_trim [eco_env ECO_HOLD_TRIM_PS 8] $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_hold_trim.rpt
  eco_figures rr_after_hold_trim
}

# Loads re-driven from a nearer point of their own repeater tree (eco_redrive.tcl): the setup
# endpoints short of ECO_SETUP_MARGIN and, with ECO_REDRIVE_SLEW = 1, the loads over the slew limit.
# A later pass takes the endpoints that the earlier moves left short (in run R18 bank 7's other port
# gates, at the end of the tree that the first moves had loaded).

if { [eco_env ECO_REDRIVE 0] && [eco_env ECO_RR_ROUND 1] <= [eco_env ECO_REDRIVE_LAST_ROUND 99] } {
  for { set pass 1 } { $pass <= [eco_env ECO_REDRIVE_PASSES 1] } { incr pass } {
    set suffix [expr { $pass == 1 ? "" : "_$pass" }]
    eco_redrive [eco_env ECO_REDRIVE_SETUP_MARGIN [eco_env ECO_SETUP_MARGIN 5]] [eco_env ECO_HOLD_MARGIN 3] \
      [eco_env ECO_REDRIVE_SLEW 1] \
      [eco_env ECO_REDRIVE_MAX_UM 60] [eco_env ECO_REDRIVE_PS_PER_UM 0.5] [eco_env ECO_REDRIVE_GAIN_PS 20] \
      [eco_env ECO_REDRIVE_INVERTER INVx3_ASAP7_75t_SL] [eco_env ECO_REDRIVE_INVERTER_PS 15] \
      $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_redrive$suffix.rpt \
      [expr { [eco_env ECO_REDRIVE_PATHS 0] && [eco_env ECO_RR_ROUND 1] >= [eco_env ECO_REDRIVE_PATHS_FROM_ROUND 1] }]
    eco_figures rr_after_redrive$suffix
  }
}

# With ECO_RR_REPAIR = 0 and ECO_REDRIVE = 0 the round changes no cell and only the V1 corner mend
# routes (eco_route.tcl).
if { [eco_env ECO_RR_REPAIR 1] } {
  # detoured nets over the slew limit: buffers along their routed paths (detour_lib.tcl)
  detour_buffer detour_wire_graph $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_slew.rpt [eco_env ECO_DETOUR_MIN_UM 80] \
    [eco_env ECO_DETOUR_RATIO 1.5] [eco_env ECO_DETOUR_SEGMENT_UM 60] [eco_env ECO_DETOUR_BUFFER BUFx4f_ASAP7_75t_L] \
    eco_detour
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose -slew_margin [eco_env ECO_SLEW_MARGIN 0] -cap_margin [eco_env ECO_SLEW_MARGIN 0]
  set_case_analysis 0 [get_ports scan_mode]
  eco_figures rr_after_slew
  repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] \
    -max_iterations [eco_env ECO_SIZE_ITERATIONS 100] -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -verbose -hold_margin [eco_env ECO_HOLD_MARGIN 3] \
    -max_iterations [eco_env ECO_HOLD_ITERATIONS 300]
  eco_figures rr_after_repair
} else {
  # With ECO_RR_DETOUR = 1 the detoured nets over the slew limit still take their buffers along
  # the routed path, with no repair after them.
  if { [eco_env ECO_RR_DETOUR 0] } {
    # ECO_DETOUR_SETUP_FLOOR spares loads short of setup the delay of a buffer; from round
    # ECO_DETOUR_NO_FLOOR_ROUND on (above 0) every load over the slew limit takes its buffers, and
    # the round's sizing and the final Vt round repair the setup that they cost. In run R28 the
    # third round left 45 of the 52 pins over its 96 ps aim for the floor alone, among them
    # _146668_/A at 265 ps behind 29 fF of wire for pins 31 um apart.
    set floor [eco_env ECO_DETOUR_SETUP_FLOOR 30]
    if { [eco_env ECO_DETOUR_NO_FLOOR_ROUND 0] > 0 && [eco_env ECO_RR_ROUND 1] >= [eco_env ECO_DETOUR_NO_FLOOR_ROUND 0] } {
      set floor -1e9
      puts "eco: round rr buffers every load over the slew limit, with no setup floor"
    }
    detour_buffer detour_wire_graph $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_slew.rpt [eco_env ECO_DETOUR_MIN_UM 80] \
      [eco_env ECO_DETOUR_RATIO 1.5] [eco_env ECO_DETOUR_SEGMENT_UM 60] [eco_env ECO_DETOUR_BUFFER BUFx4f_ASAP7_75t_L] \
      eco_detour $floor
    # With ECO_RR_LONG_MIN_UM above 0, loads still over the slew limit whose routed path is at
    # least that long take buffers along it too, detoured or not (in run R20 this round left six
    # such pins, on paths under its detour bounds)
    if { [eco_env ECO_RR_LONG_MIN_UM 0] > 0 } {
      detour_buffer detour_wire_graph $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_slew_long.rpt \
        [eco_env ECO_RR_LONG_MIN_UM 0] 0 [eco_env ECO_RR_LONG_SEGMENT_UM 25] \
        [eco_env ECO_DETOUR_BUFFER BUFx4f_ASAP7_75t_L] eco_long $floor
    }
    eco_figures rr_after_detour
  }
  # With ECO_RR_SIZE = N above 0, rounds N and later size up or swap in Vt the cells of setup paths
  # short of ECO_SETUP_MARGIN, with no buffer: a resized cell keeps its nets, which are routed
  # again. On run R25's sign-off extraction the worst setup paths ran through BUFx3 repeaters and
  # AND4x1 and OR2x2 gates, at RVT and LVT, on paths of up to 400 um.
  if { [eco_env ECO_RR_SIZE 0] > 0 && [eco_env ECO_RR_ROUND 1] >= [eco_env ECO_RR_SIZE 0] } {
    repair_timing -setup -verbose -setup_margin [eco_env ECO_SETUP_MARGIN 5] -sequence "sizeup,vt_swap" \
      -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
      -max_iterations [eco_env ECO_SIZE_ITERATIONS 100] -repair_tns 100
    eco_figures rr_after_size
  }
  # With ECO_RR_HOLD = 1 the hold misses short of ECO_HOLD_MARGIN take hold buffers (the resizer's
  # hold repair, which keeps setup): on run R25's routed database two paths at FF, u_weight.yi[3]
  # to the beam memory's wd_in[43], missed by 1.5 ps after every round, the Vt round's hold swaps
  # on them having been taken back for setup.
  if { [eco_env ECO_RR_HOLD 0] } {
    repair_timing -hold -verbose -hold_margin [eco_env ECO_HOLD_MARGIN 3] \
      -max_iterations [eco_env ECO_HOLD_ITERATIONS 300]
    eco_figures rr_after_hold
  }
  puts "eco: round rr without the full repair (ECO_RR_REPAIR = 0)"
}
if { $slew_target < $slew_limit } {
  puts "eco: round rr after its changes: [sta::max_slew_violation_count] pins over $slew_target ps"
  set_max_transition $slew_limit [current_design]
  eco_figures rr_at_the_limit
}
dict for {pin_name slew} [detour_slew_loads $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_slew_left.rpt] {
  puts "eco: round rr leaves $pin_name at $slew ps, over the limit"
}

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
