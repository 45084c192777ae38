# The final Vt round of the ECO (eco.tcl, ECO_FINAL_VT = 1), in an OpenROAD process of its own after
# the last rerouting round: the routed database ECO_VT_IN (in the results folder) with ECO_VT_SPEF,
# the extraction of its route, for each corner; setup, slew and hold repaired by Vt swaps alone
# (eco_round_vt), which a further process applies to ECO_VT_IN and writes to 6_1_fill.odb. The
# rerouting rounds put new buffers and re-driven nets on the layout after the first Vt round had
# chosen its swaps, and no Vt round read their wires: on run R25's sign-off extraction the worst
# setup paths ran through RVT and LVT buffers and gates.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/slvt.tcl
source $::env(FLOW_DIR)/eco_vt_lib.tcl

foreach name {ECO_VT_IN ECO_VT_SPEF} {
  if { [eco_env $name ""] eq "" } {
    error "eco: the final Vt round needs $name"
  }
}
if { ![file exists $::env(RESULTS_DIR)/$::env(ECO_VT_IN)] || ![file exists $::env(ECO_VT_SPEF)] } {
  error "eco: the final Vt round's input $::env(ECO_VT_IN) or extraction $::env(ECO_VT_SPEF) is missing"
}
load_design $::env(ECO_VT_IN) 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner [eco_corners] {
  read_spef -corner $corner $::env(ECO_VT_SPEF)
}
if { [eco_corners] eq {} } {
  read_spef $::env(ECO_VT_SPEF)
}
# the stages bar DONT_USE_CELLS themselves; this process bars them, and slvt_allow frees SLVT
set_dont_use $::env(DONT_USE_CELLS)
eco_figures vt_final_start
eco_round_vt vt_final $::env(ECO_VT_IN) [eco_env ECO_FINAL_VT_ITERATIONS 1000]
puts "eco: final Vt round written to 6_1_fill.odb"
