# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# sample clock
create_clock -name smp_clk -period 10000 [get_ports smp_clk]
set_clock_uncertainty -setup 30 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]

# test controls
# scan_en is left free, so that its change between shift and capture is timed at the shift period
# with the 560 ps budget of ports.tcl into every scan multiplexer and clock gate test enable. The
# shift paths and the functional paths are both timed here.
# Shift mode holds scan_mode high, so the tester controls the resets and the SRAMs stay disabled.
set_case_analysis 1 [get_ports scan_mode]

source flow/longlife.tcl
source flow/constraints/ports.tcl
# crossings between the asynchronous clocks
# As in crossings.tcl, but each bound starts at the registers of its domain: in this mode the reset
# pins are ordinary inputs of the core clock's port budget, and through the scan bypass core_rst_n
# reaches the sample domain's reset synchronizer (u_xrst), which a bound from the clock would take
# for a core register's path and hold to 1,111 ps from the pin's budget.
# sample to core: bounded to one core period for the synchronizers to settle
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock smp_clk] -to [get_clocks core_clk]
# An asynchronous crossing has no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
# core to sample: bounded to one core period like the opposite direction
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks smp_clk]
# An asynchronous crossing has no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# reset pins
# scan_mode bypasses the synchronizers, so the tester drives both resets as ordinary inputs and
# they are timed at the shift period with the port budgets of ports.tcl, hold included.
# The crossings' bounds above start at registers, so a reset pin's path into the other domain is
# timed at the shift period too.
# The tester changes a reset pin only while scan_en is high, when a synchronizer's first stage loads
# its scan input and not its D pin, the reset pin's own input (the scan shift check flushes every
# chain through both first stages). The pin therefore has no hold relation to that D pin here, as
# in functional mode (resets_func.tcl), where the first stage samples an asynchronous edge.
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}] -to [get_pins {u_core_rst.u_sync.meta*/D u_smp_rst.u_sync.meta*/D}]
