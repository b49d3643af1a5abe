name,figure,value
pktz,bench_beat_rate_pct,100
pktz,bench_cycles,25444
pktz,bench_packet_cycles,39
pktz,bench_window_end_ns,18052.4
pktz,bench_window_start_ns,15699.9
pktz,cell_area_um2,14883.9
pktz,core_area_um2,54299.7
pktz,die_area_um2,55407.2
pktz,excepted_endpoints,12520
pktz,exceptions,16
pktz,hold_slack_ns,0.010906
pktz,max_delays_ns,0.941
pktz,period_ns,0.941
pktz,power_mw,124.422
pktz,setup_slack_ns,0.041287
pktz,synth_cells,77919
pktz,timed_endpoints,86362
pktz,wire_length_um,1.23324e+06
