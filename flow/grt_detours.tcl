# Global-route stage, after the stage's repairs (POST_GLOBAL_ROUTE_TCL): buffers along detoured
# nets over the data slew limit, from the guides of the last incremental route.
# In run R15 a net such as net82223 (five pins 50 um apart on the two sides of Gram bank pair 4/5)
# had a 72 um route over the pair in the stage's first route and a 212 um route round it in the
# stage's result: the incremental routes after repair_design and repair_timing route every net of
# a changed cell again, and with the crossing's room over the pair taken they go round it; 405 of
# the 466 worst-corner pins over the limit after the detailed route lay on such nets. A fresh
# global route of the final netlist does not mend it: on R15's stage result it took those nets back
# over the pairs and sent 663 others round them (676 pins over the limit, setup -148.3 ps).
# Each round here estimates the global route's parasitics, buffers the detoured paths of the loads
# over the limit (detour_lib.tcl, one buffer per GRT_DETOUR_SEGMENT_UM of path) and routes the
# changed nets again incrementally, until no load over the limit lies on a detoured path or
# GRT_DETOUR_ROUNDS rounds have run; the resizer then repairs the loads left, once.

source $::env(FLOW_DIR)/detour_lib.tcl

proc grt_detour_figures { tag } {
  estimate_parasitics -global_routing
  # scan_mode is held by case analysis, which hides its net from the slew check
  unset_case_analysis [get_ports scan_mode]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_mode]
  puts [format "grt_detours: %s: %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps" $tag \
    $slews $caps [worst_slack -max] [worst_slack -min]]
  return $slews
}

slvt_allow
grt_detour_figures "before"
for { set round 1 } { $round <= $::env(GRT_DETOUR_ROUNDS) } { incr round } {
  unset_case_analysis [get_ports scan_mode]
  global_route -start_incremental
  # the placer's grid for insert_buffer's legalization: without a detailed placement in the session
  # the insertion stopped on a floating-point exception in dpl::Opendp::pointOffMacro (a test on
  # R15's global-route result); the placement is legal here, so nothing moves
  detailed_placement
  lassign [detour_buffer detour_guide_graph $::env(REPORTS_DIR)/5_1_grt_detour_slew_$round.rpt \
    $::env(GRT_DETOUR_MIN_UM) $::env(GRT_DETOUR_RATIO) $::env(GRT_DETOUR_SEGMENT_UM) \
    $::env(GRT_DETOUR_BUFFER) grt_detour_${round}] made pins plans
  set_case_analysis 0 [get_ports scan_mode]
  if { $made > 0 } {
    detailed_placement
  }
  global_route -end_incremental -allow_congestion
  puts "grt_detours: round $round: $pins loads over the limit, $plans on detoured paths, $made buffers"
  grt_detour_figures "after round $round"
  if { $made == 0 } {
    break
  }
}
# The loads left over the limit on paths that are not detoured go to the resizer once, at no
# margin (the stage's repair ran at GRT_REPAIR_SLEW_MARGIN before the incremental routes). In a test
# on R15's global-route result routed afresh, three rounds took 398 pins to 34, 28 of them on paths
# that were not detoured.
if { [grt_detour_figures "after the detour rounds"] > 0 } {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose -slew_margin 0 -cap_margin 0
  set_case_analysis 0 [get_ports scan_mode]
  detailed_placement
  global_route -end_incremental -allow_congestion
  grt_detour_figures "after repair_design"
}
check_placement
write_guides $::env(RESULTS_DIR)/route.guide
