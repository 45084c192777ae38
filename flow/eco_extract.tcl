# Extraction of a routed database for a later rerouting round of the ECO (eco.tcl), in a process of
# its own: ECO_EXTRACT_IN (in the results folder) to the SPEF file ECO_EXTRACT_OUT.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

load_design $::env(ECO_EXTRACT_IN) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_OUT)
file delete -force $::env(DESIGN_NAME).totCap
puts "eco: extraction of $::env(ECO_EXTRACT_IN) written to $::env(ECO_EXTRACT_OUT)"
