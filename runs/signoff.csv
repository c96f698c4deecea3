name,figure,value
vamos_canceller,bench_burst_cycles,5658
vamos_canceller,bench_mac_lanes,7
vamos_canceller,burst_cycles_over_budget,-542
vamos_canceller,cell_area_um2,536315
vamos_canceller,core_area_um2,7.43884e+06
vamos_canceller,die_area_um2,9.96603e+06
vamos_canceller,excepted_endpoints,318
vamos_canceller,exceptions,12
vamos_canceller,hold_slack_ns,0.111002
vamos_canceller,max_delays_ns,7.142
vamos_canceller,period_ns,7.142
vamos_canceller,power_mw,215.287
vamos_canceller,setup_slack_ns,0.903493
vamos_canceller,synth_cells,15947
vamos_canceller,timed_endpoints,25900
vamos_canceller,wire_length_um,2.15626e+06
vamos_engine,bench_burst_cycles,5658
vamos_engine,bench_mac_lanes,7
vamos_engine,cell_area_um2,833573
vamos_engine,core_area_um2,1.89121e+06
vamos_engine,die_area_um2,1.91242e+06
vamos_engine,excepted_endpoints,0
vamos_engine,exceptions,2
vamos_engine,hold_slack_ns,0.052336
vamos_engine,period_ns,7.142
vamos_engine,power_mw,49.0885
vamos_engine,setup_slack_ns,0.204817
vamos_engine,synth_cells,47083
vamos_engine,timed_endpoints,29784
vamos_engine,wire_length_um,2.73314e+06
