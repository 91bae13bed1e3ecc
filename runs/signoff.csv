name,figure,value
dpoa_adapter,bench_latency_cycles,13
dpoa_adapter,bench_link_gbps,143.98
dpoa_adapter,cell_area_um2,1755.8
dpoa_adapter,core_area_um2,7121.57
dpoa_adapter,die_area_um2,7655.32
dpoa_adapter,excepted_endpoints,8
dpoa_adapter,exceptions,4
dpoa_adapter,hold_slack_ns,0.01207
dpoa_adapter,period_ns,0.8889
dpoa_adapter,power_mw,23.5861
dpoa_adapter,setup_slack_ns,0.021737
dpoa_adapter,synth_cells,9676
dpoa_adapter,timed_endpoints,7988
dpoa_adapter,wire_length_um,147366
dpoa_adapter_1250,bench_latency_cycles,13
dpoa_adapter_1250,bench_link_gbps,160
dpoa_adapter_1250,cell_area_um2,1728.21
dpoa_adapter_1250,core_area_um2,7121.57
dpoa_adapter_1250,die_area_um2,7655.32
dpoa_adapter_1250,excepted_endpoints,8
dpoa_adapter_1250,exceptions,4
dpoa_adapter_1250,hold_slack_ns,0.010618
dpoa_adapter_1250,period_ns,0.8
dpoa_adapter_1250,power_mw,24.224
dpoa_adapter_1250,setup_slack_ns,0.016069
dpoa_adapter_1250,synth_cells,9676
dpoa_adapter_1250,timed_endpoints,7988
dpoa_adapter_1250,wire_length_um,143981
dpoa_top,bench_latency_cycles,13
dpoa_top,bench_link_gbps,143.98
dpoa_top,cell_area_um2,2612.01
dpoa_top,core_area_um2,41542.5
dpoa_top,die_area_um2,42467.2
dpoa_top,excepted_endpoints,772
dpoa_top,exceptions,12
dpoa_top,hold_slack_ns,0.011861
dpoa_top,max_delays_ns,0.8889
dpoa_top,period_ns,0.8889
dpoa_top,power_mw,98.235
dpoa_top,setup_slack_ns,0.031037
dpoa_top,synth_cells,15915
dpoa_top,timed_endpoints,13864
dpoa_top,wire_length_um,129760
dpoa_top_1250,bench_latency_cycles,13
dpoa_top_1250,bench_link_gbps,160
dpoa_top_1250,cell_area_um2,2583.12
dpoa_top_1250,core_area_um2,41542.5
dpoa_top_1250,die_area_um2,42467.2
dpoa_top_1250,excepted_endpoints,772
dpoa_top_1250,exceptions,12
dpoa_top_1250,hold_slack_ns,0.002392
dpoa_top_1250,max_delays_ns,0.8
dpoa_top_1250,period_ns,0.8
dpoa_top_1250,power_mw,101.339
dpoa_top_1250,setup_slack_ns,0.006937
dpoa_top_1250,synth_cells,15915
dpoa_top_1250,timed_endpoints,13864
dpoa_top_1250,wire_length_um,133621
