name,figure,value
nebo_vwr,bench_relay_latency_cycles,16
nebo_vwr,bench_slots_per_cycle,0.9961
nebo_vwr,bench_throughput_gbps,768
nebo_vwr,bench_window_end_ns,329315
nebo_vwr,bench_window_start_ns,328632
nebo_vwr,cell_area_um2,16595.5
nebo_vwr,core_area_um2,50726.4
nebo_vwr,die_area_um2,52718.6
nebo_vwr,excepted_endpoints,368
nebo_vwr,exceptions,11
nebo_vwr,hold_slack_ns,0.008577
nebo_vwr,max_delays_ns,15.6667
nebo_vwr,period_ns,0.666667
nebo_vwr,power_mw,288.152
nebo_vwr,setup_slack_ns,0.045576
nebo_vwr,synth_cells,94610
nebo_vwr,timed_endpoints,85840
nebo_vwr,wire_length_um,1.31372e+06
nebo_vwr-eco,bench_relay_latency_cycles,16
nebo_vwr-eco,bench_slots_per_cycle,0.9961
nebo_vwr-eco,bench_throughput_gbps,768
nebo_vwr-eco,bench_window_end_ns,329511
nebo_vwr-eco,bench_window_start_ns,328828
nebo_vwr-eco,cell_area_um2,16661.2
nebo_vwr-eco,core_area_um2,50726.4
nebo_vwr-eco,die_area_um2,52718.6
nebo_vwr-eco,excepted_endpoints,368
nebo_vwr-eco,exceptions,11
nebo_vwr-eco,hold_slack_ns,0.008577
nebo_vwr-eco,max_delays_ns,15.6667
nebo_vwr-eco,period_ns,0.666667
nebo_vwr-eco,power_mw,288.215
nebo_vwr-eco,setup_slack_ns,0.045511
nebo_vwr-eco,synth_cells,95024
nebo_vwr-eco,timed_endpoints,85848
nebo_vwr-eco,wire_length_um,1.32371e+06
nebo_vwr_1500,bench_relay_latency_cycles,16
nebo_vwr_1500,bench_slots_per_cycle,0.9961
nebo_vwr_1500,bench_throughput_gbps,768
nebo_vwr_1500,bench_window_end_ns,329511
nebo_vwr_1500,bench_window_start_ns,328828
nebo_vwr_1500,cell_area_um2,16798.8
nebo_vwr_1500,core_area_um2,50726.4
nebo_vwr_1500,die_area_um2,52718.6
nebo_vwr_1500,excepted_endpoints,368
nebo_vwr_1500,exceptions,11
nebo_vwr_1500,hold_slack_ns,0.009252
nebo_vwr_1500,max_delays_ns,15.6667
nebo_vwr_1500,period_ns,0.666667
nebo_vwr_1500,power_mw,288.388
nebo_vwr_1500,setup_slack_ns,0.063252
nebo_vwr_1500,synth_cells,95258
nebo_vwr_1500,timed_endpoints,85856
nebo_vwr_1500,wire_length_um,1.32806e+06
nebo_vwr_1600,bench_relay_latency_cycles,16
nebo_vwr_1600,bench_slots_per_cycle,0.9961
nebo_vwr_1600,bench_throughput_gbps,819.2
nebo_vwr_1600,bench_window_end_ns,290843
nebo_vwr_1600,bench_window_start_ns,290203
nebo_vwr_1600,cell_area_um2,16767.9
nebo_vwr_1600,core_area_um2,50726.4
nebo_vwr_1600,die_area_um2,52718.6
nebo_vwr_1600,excepted_endpoints,368
nebo_vwr_1600,exceptions,11
nebo_vwr_1600,hold_slack_ns,0.006428
nebo_vwr_1600,max_delays_ns,15.375
nebo_vwr_1600,period_ns,0.625
nebo_vwr_1600,power_mw,307.401
nebo_vwr_1600,setup_slack_ns,0.030674
nebo_vwr_1600,synth_cells,94793
nebo_vwr_1600,timed_endpoints,85856
nebo_vwr_1600,wire_length_um,1.34411e+06
