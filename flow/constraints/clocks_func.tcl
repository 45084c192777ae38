# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# sample clock
create_clock -name smp_clk -period 2034 [get_ports smp_clk]
set_clock_uncertainty -setup 60 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]
