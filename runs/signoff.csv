name,figure,value
pktz,bench_beat_rate_pct,95.28
pktz,bench_cycles,64297
pktz,bench_packet_cycles,39
pktz,bench_window_end_ns,31247.1
pktz,bench_window_start_ns,28894.6
pktz,cell_area_um2,15096
pktz,core_area_um2,54299.7
pktz,die_area_um2,55407.2
pktz,excepted_endpoints,12552
pktz,exceptions,16
pktz,hold_slack_ns,0.010618
pktz,max_delays_ns,0.941
pktz,period_ns,0.941
pktz,power_mw,140.668
pktz,setup_slack_ns,0.026255
pktz,synth_cells,78206
pktz,timed_endpoints,86426
pktz,wire_length_um,1.22694e+06
pktz_narrow,bench_beat_rate_pct,100
pktz_narrow,bench_cycles,25444
pktz_narrow,bench_packet_cycles,39
pktz_narrow,bench_window_end_ns,18052.4
pktz_narrow,bench_window_start_ns,15699.9
pktz_narrow,cell_area_um2,14894.9
pktz_narrow,core_area_um2,51018.4
pktz_narrow,die_area_um2,52082
pktz_narrow,excepted_endpoints,12520
pktz_narrow,exceptions,16
pktz_narrow,hold_slack_ns,0.006943
pktz_narrow,max_delays_ns,0.941
pktz_narrow,period_ns,0.941
pktz_narrow,power_mw,123.319
pktz_narrow,setup_slack_ns,0.006009
pktz_narrow,synth_cells,77919
pktz_narrow,timed_endpoints,86362
pktz_narrow,wire_length_um,1.13664e+06
