name,figure,value
fillet_bcc,bench_beam_cycles,536
fillet_bcc,bench_solve_cycles,27571
fillet_bcc,cell_area_um2,22494.9
fillet_bcc,core_area_um2,60580.9
fillet_bcc,die_area_um2,63257.1
fillet_bcc,excepted_endpoints,2275
fillet_bcc,exceptions,15
fillet_bcc,hold_slack_ns,0.003281
fillet_bcc,max_delays_ns,1.111
fillet_bcc,period_ns,1.111
fillet_bcc,power_mw,123.085
fillet_bcc,setup_slack_ns,0.005139
fillet_bcc,synth_cells,128752
fillet_bcc,timed_endpoints,95134
fillet_bcc,wire_length_um,1.40001e+06
