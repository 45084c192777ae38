# Each stage after the floorplan reads the SDC that write_sdc wrote, which has lost the derates and
# transition limits, so they are applied again with the platform's layer RC.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/longlife.tcl
