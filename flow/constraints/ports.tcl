# The budgets count from the mean clock arrival, so this file comes after the clocks, the case
# analysis and the loads.

# board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set smp_edge [at_mean_arrival smp_clk]
set core_edge [at_mean_arrival core_clk]

# west edge: sample stream and sample reset
set smp_inputs [get_ports {smp_tdata[*] smp_tvalid smp_tuser smp_rst_n}]
set_input_delay {*}$smp_edge -max 900 $smp_inputs
set_input_delay {*}$smp_edge -min 0 $smp_inputs
set_output_delay {*}$smp_edge -max 900 [get_ports smp_tready]
set_output_delay {*}$smp_edge -min 0 [get_ports smp_tready]

# east edge: packet streams, core reset and test controls
set core_inputs [get_ports {pkt_in_tdata[*] pkt_in_tvalid pkt_in_tlast pkt_out_tready core_rst_n scan_en scan_mode}]
set core_outputs [get_ports {pkt_in_tready pkt_out_tdata[*] pkt_out_tvalid pkt_out_tlast}]
set_input_delay {*}$core_edge -max 560 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 560 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# east edge: scan chains, chain 0 in the sample domain and chains 1 to 7 in the core domain
set smp_scan_in [get_ports {scan_in[0]}]
set smp_scan_out [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$smp_edge -max 560 $smp_scan_in
set_input_delay {*}$smp_edge -min 0 $smp_scan_in
set_output_delay {*}$smp_edge -max 560 $smp_scan_out
set_output_delay {*}$smp_edge -min 0 $smp_scan_out
set_input_delay {*}$core_edge -max 560 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 560 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
