name,figure,value
vamos_canceller,bench_burst_cycles,4392
vamos_canceller,bench_mac_lanes,7
vamos_canceller,burst_cycles_over_budget,-1808
vamos_canceller,cell_area_um2,526895
vamos_canceller,core_area_um2,1.3355e+07
vamos_canceller,die_area_um2,1.34137e+07
vamos_canceller,excepted_endpoints,318
vamos_canceller,exceptions,12
vamos_canceller,hold_slack_ns,0.05753
vamos_canceller,max_delays_ns,7.142
vamos_canceller,period_ns,7.142
vamos_canceller,power_mw,262.406
vamos_canceller,setup_slack_ns,0.9776
vamos_canceller,synth_cells,15947
vamos_canceller,timed_endpoints,25900
vamos_canceller,wire_length_um,2.18621e+06
vamos_engine,bench_burst_cycles,4392
vamos_engine,bench_mac_lanes,7
vamos_engine,cell_area_um2,1.2841e+06
vamos_engine,core_area_um2,2.53036e+06
vamos_engine,die_area_um2,2.55486e+06
vamos_engine,excepted_endpoints,0
vamos_engine,exceptions,2
vamos_engine,hold_slack_ns,0.076619
vamos_engine,period_ns,7.142
vamos_engine,power_mw,60.8396
vamos_engine,setup_slack_ns,0.581721
vamos_engine,synth_cells,60848
vamos_engine,timed_endpoints,50284
vamos_engine,wire_length_um,4.02499e+06
