name,figure,value
dpoa_adapter,bench_latency_cycles,13
dpoa_adapter,bench_link_gbps,143.98
dpoa_adapter,cell_area_um2,1705.71
dpoa_adapter,core_area_um2,7121.57
dpoa_adapter,die_area_um2,7655.32
dpoa_adapter,excepted_endpoints,8
dpoa_adapter,exceptions,4
dpoa_adapter,hold_slack_ns,0.012785
dpoa_adapter,period_ns,0.8889
dpoa_adapter,power_mw,71.0718
dpoa_adapter,setup_slack_ns,0.015992
dpoa_adapter,synth_cells,9652
dpoa_adapter,timed_endpoints,7988
dpoa_adapter,wire_length_um,141589
