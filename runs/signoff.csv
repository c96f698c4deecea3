name,figure,value
vamos_canceller,bench_burst_cycles,5658
vamos_canceller,bench_mac_lanes,7
vamos_canceller,burst_cycles_over_budget,-542
vamos_canceller,cell_area_um2,541226
vamos_canceller,core_area_um2,9.90387e+06
vamos_canceller,die_area_um2,9.96603e+06
vamos_canceller,excepted_endpoints,302
vamos_canceller,exceptions,13
vamos_canceller,hold_slack_ns,0.119172
vamos_canceller,max_delays_ns,7.142
vamos_canceller,period_ns,7.142
vamos_canceller,power_mw,132.043
vamos_canceller,setup_slack_ns,0.858738
vamos_canceller,synth_cells,15930
vamos_canceller,timed_endpoints,25414
vamos_canceller,wire_length_um,2.13001e+06
vamos_canceller-eco,bench_burst_cycles,5658
vamos_canceller-eco,bench_mac_lanes,7
vamos_canceller-eco,burst_cycles_over_budget,-542
vamos_canceller-eco,cell_area_um2,534357
vamos_canceller-eco,core_area_um2,7.43884e+06
vamos_canceller-eco,die_area_um2,9.96603e+06
vamos_canceller-eco,excepted_endpoints,318
vamos_canceller-eco,exceptions,12
vamos_canceller-eco,hold_slack_ns,0.123832
vamos_canceller-eco,max_delays_ns,7.142
vamos_canceller-eco,period_ns,7.142
vamos_canceller-eco,power_mw,219.956
vamos_canceller-eco,setup_slack_ns,0.944073
vamos_canceller-eco,synth_cells,15936
vamos_canceller-eco,timed_endpoints,25916
vamos_canceller-eco,wire_length_um,2.13132e+06
vamos_engine,bench_burst_cycles,5658
vamos_engine,bench_mac_lanes,7
vamos_engine,cell_area_um2,860102
vamos_engine,core_area_um2,1.86444e+06
vamos_engine,die_area_um2,1.8855e+06
vamos_engine,excepted_endpoints,0
vamos_engine,exceptions,2
vamos_engine,hold_slack_ns,0.117895
vamos_engine,period_ns,7.142
vamos_engine,power_mw,28.1506
vamos_engine,setup_slack_ns,0.206476
vamos_engine,synth_cells,45429
vamos_engine,timed_endpoints,29944
vamos_engine,wire_length_um,2.88323e+06
