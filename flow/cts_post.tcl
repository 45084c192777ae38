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
if { $::env(CTS_REPAIR_SETUP) } {
  set margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
  repair_timing_helper -setup -max_iterations $::env(CTS_REPAIR_SETUP_ITERATIONS)
  set ::env(SETUP_SLACK_MARGIN) $margin
}
if { $::env(CTS_REPAIR_HOLD) } {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
