name,figure,value
enif_tc,bench_hit_latency_cycles,8
enif_tc,bench_peak_texels_per_cycle,8
enif_tc,cell_area_um2,5461.61
enif_tc,core_area_um2,22071.2
enif_tc,die_area_um2,23409.1
enif_tc,excepted_endpoints,2120
enif_tc,exceptions,8
enif_tc,hold_slack_ns,0.004488
enif_tc,max_delays_ns,1.176
enif_tc,period_ns,1.176
enif_tc,power_mw,63.2531
enif_tc,setup_slack_ns,0.004557
enif_tc,synth_cells,37695
enif_tc,timed_endpoints,26655
enif_tc,wire_length_um,354057
