# signals on M2 to M7, clock nets above the leaf drivers on M6 and M7
# The global router holds only clock nets that clock no register to the clock range, so the leaf
# nets below the leaf buffers and gates stay free.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_ROUTE_LAYERS)

# The detailed router's markers in run R4 followed the M2 and M3 guide usage, while M7 was 5% used,
# so the lower layers keep more room in the global route and the upper ones less (config.mk).
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_$layer)
}

# The tree builder gives its upper clock nets a double-spacing rule. Over the solve unit's 64 gated
# entry clocks the router then gave up the rule one net per five rounds (run R1), so the rule is
# taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route_layers: non-default rule taken off $cleared nets"

# The flow's incremental route after power recovery has no -allow_congestion, so it stopped on the
# 34 overflowed edges that 30 rounds left (GRT-0116, run R2). No repair or power recovery runs
# between -start_incremental and -end_incremental in this flow, so both calls are skipped and the
# detailed router resolves the overflow that is left. The first route is saved as it ends, so that
# a later failure of the stage does not cost the route.
if { [info commands ::grt_global_route_stock] eq "" } {
  rename ::global_route ::grt_global_route_stock
  proc ::global_route { args } {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if { $incremental && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0 } {
      puts "route_layers: global_route $args skipped, nothing changed since the first route"
      return
    }
    # The flow's incremental routes would stop on the overflow that the first route leaves.
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    set result [::grt_global_route_stock {*}$args]
    if { !$incremental } {
      write_db $::env(RESULTS_DIR)/5_1_grt_first.odb
    }
    return $result
  }
}

# Data nets are repaired again at global route with the global route's parasitics, since nets that
# placement saw short were routed around the Gram bank pairs (run R13: 5,672 pins over the data slew
# limit at SS after routing, on nets with up to 204 um of wire for 43 um between pins, where the
# repair after the tree had found none). scan_mode is held by case analysis, which hides its net
# from the repair, so the hold is lifted for it, as after the tree. On run R13's global route the
# repair at a margin of 10% walked the 161,000 nets in 1,116 s at 4 threads (4,276 buffers); in
# run R14, at 20%, it took about 95 minutes at 8 threads (5,854 buffers; the stage's 8,309 s less
# its timed steps).
proc ::repair_design_helper { } {
  # the stage bars DONT_USE_CELLS again after the first route, SLVT included
  slvt_allow
  puts "route_layers: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations at global route before repair_design"
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose -slew_margin $::env(GRT_REPAIR_SLEW_MARGIN) -cap_margin $::env(GRT_REPAIR_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_mode]
}
if { [info commands ::repair_timing_helper_stock] eq "" } {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper { args } {
    # Hold at global route is repaired to GRT_HOLD_SLACK_MARGIN: with the tree stage's margin (20 ps
    # then) the repair took over 700 iterations (one buffer each) past a positive slack in run R10,
    # and the hold repair does not stop at -max_iterations. The stage calls the helper once, for setup
    # and hold together.
    slvt_allow
    set margin $::env(HOLD_SLACK_MARGIN)
    if { "-setup" ni $args } {
      set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
    }
    ::repair_timing_helper_stock {*}$args -max_iterations $::env(GRT_REPAIR_ITERATIONS)
    set ::env(HOLD_SLACK_MARGIN) $margin
  }
}

# repair at global route may use SLVT, as after the tree; the stage bars DONT_USE_CELLS again after
# the first route (run R13's repair there had SLVT barred), so the helpers above free it once more
source $::env(FLOW_DIR)/slvt.tcl
slvt_allow
