name,figure,value
tgw_port,bench_port_cycles_per_flit,2
tgw_port,cell_area_um2,9315.63
tgw_port,core_area_um2,18811.7
tgw_port,die_area_um2,20024.8
tgw_port,excepted_endpoints,14996
tgw_port,exceptions,13
tgw_port,hold_slack_ns,0.009394
tgw_port,max_delays_ns,10.941
tgw_port,period_ns,0.941
tgw_port,power_mw,33.0569
tgw_port,setup_slack_ns,0.021698
tgw_port,synth_cells,42865
tgw_port,timed_endpoints,44577
tgw_port,wire_length_um,454171
tgw_top,bench_port_cycles_per_flit,2
tgw_top,cell_area_um2,4225.98
tgw_top,core_area_um2,152554
tgw_top,die_area_um2,156477
tgw_top,excepted_endpoints,8473
tgw_top,exceptions,18
tgw_top,hold_slack_ns,0.010346
tgw_top,max_delays_ns,10.941
tgw_top,period_ns,0.941
tgw_top,power_mw,164.051
tgw_top,setup_slack_ns,0.004021
tgw_top,synth_cells,18965
tgw_top,timed_endpoints,15507
tgw_top,wire_length_um,536507
