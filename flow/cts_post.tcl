# port budgets and repair against the built tree
# The flow has dropped SDC_FILE by this stage, so the path comes in under a name of its own.
# The scan swap made new instances of the synchronizers' first stages, so the stage SDC has lost the
# reset bound's endpoints and bounds every path from the reset pins; those exceptions are taken off
# first.
set ::clock_tree_built 1
unset_path_exceptions -setup -from [get_ports core_rst_n]
unset_path_exceptions -setup -from [get_ports smp_rst_n]
unset_path_exceptions -hold -from [get_ports {core_rst_n smp_rst_n}]
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement


source $::env(FLOW_DIR)/slvt.tcl
slvt_allow

# data nets against the slew, capacitance and fanout limits, with the new clock gates' enables
# scan_mode is held by case analysis, which hides its net from the repair, so the hold is lifted
# for it.
# Nets longer than REPAIR_MAX_WIRE_LENGTH get buffers and every net keeps REPAIR_SLEW_MARGIN percent
# under the slew limit: in run R6 the global route put placement's long nets on slower layers and
# detours, and the configuration wires from the east edge reached 238 ps of slew behind BUFx3s.
unset_case_analysis [get_ports scan_mode]
repair_design -verbose -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH) \
  -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# setup first, then hold, each only where the configuration asks for it
# Setup repair is capped in iterations, since on a path that is mostly wire it can swap the same
# few buffers for hundreds of iterations without gain.
# Setup is repaired with the signal wires' resistance and capacitance scaled by CTS_WIRE_SCALE: over
# the signal nets of more than 50 um between pins, run R8's global route gave guides 1.74 times the
# pins' half-perimeter, about 1.4 times placement's Steiner estimate. Hold is repaired with the
# platform's values, since longer wires would only hide hold misses.
proc signal_wire_rc { scale } {
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $rc]
  close $rc
  if { ![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance] } {
    error "cts_post: no set_wire_rc -signal line in the platform's setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  estimate_parasitics -placement
}
if { $::env(CTS_REPAIR_SETUP) } {
  signal_wire_rc $::env(CTS_WIRE_SCALE)
  set margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
  repair_timing_helper -setup -max_iterations $::env(CTS_REPAIR_SETUP_ITERATIONS)
  set ::env(SETUP_SLACK_MARGIN) $margin
  signal_wire_rc 1.0
}
if { $::env(CTS_REPAIR_HOLD) } {
  repair_timing_helper -hold
  source $::env(FLOW_DIR)/hold_patch.tcl
  puts "cts_post: [hold_patch] hold buffers added after the repair"
}
detailed_placement
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
