# functional clocks with the test controls left free, so that the flow also repairs shift paths
source flow/constraints/clocks_func.tcl
source flow/longlife.tcl
source flow/constraints/ports.tcl
source flow/constraints/crossings.tcl
