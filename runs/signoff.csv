name,figure,value
tgw_port,bench_port_cycles_per_flit,2
tgw_port,cell_area_um2,9228.83
tgw_port,core_area_um2,18373.1
tgw_port,die_area_um2,19573.1
tgw_port,excepted_endpoints,14908
tgw_port,exceptions,13
tgw_port,hold_slack_ns,0.008144
tgw_port,max_delays_ns,10.941
tgw_port,period_ns,0.941
tgw_port,power_mw,33.7418
tgw_port,setup_slack_ns,0.011838
tgw_port,synth_cells,42365
tgw_port,timed_endpoints,44291
tgw_port,wire_length_um,458546
tgw_top,bench_port_cycles_per_flit,2
tgw_top,cell_area_um2,3815.45
tgw_top,core_area_um2,149934
tgw_top,die_area_um2,153825
tgw_top,excepted_endpoints,7634
tgw_top,exceptions,18
tgw_top,hold_slack_ns,0.002925
tgw_top,max_delays_ns,10.941
tgw_top,period_ns,0.941
tgw_top,power_mw,179.659
tgw_top,setup_slack_ns,-0.032352
tgw_top,synth_cells,16342
tgw_top,timed_endpoints,13758
tgw_top,wire_length_um,508252
