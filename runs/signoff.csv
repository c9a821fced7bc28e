name,figure,value
azolla_wdn,bench_cycles,141041
azolla_wdn,bench_latency_cycles,33888
azolla_wdn,bench_pixels_per_cycle,2
azolla_wdn,cell_area_um2,37141.7
azolla_wdn,core_area_um2,133374
azolla_wdn,die_area_um2,137029
azolla_wdn,excepted_endpoints,2702
azolla_wdn,exceptions,16
azolla_wdn,hold_slack_ns,0.009802
azolla_wdn,max_delays_ns,10.714
azolla_wdn,period_ns,0.714
azolla_wdn,power_mw,343.066
azolla_wdn,setup_slack_ns,0.018007
azolla_wdn,synth_cells,202192
azolla_wdn,timed_endpoints,224418
azolla_wdn,wire_length_um,1.87514e+06
