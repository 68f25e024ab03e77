name,figure,value
enif_tc,bench_hit_latency_cycles,8
enif_tc,bench_peak_texels_per_cycle,8
enif_tc,cell_area_um2,5326.19
enif_tc,core_area_um2,21667.2
enif_tc,die_area_um2,22992.9
enif_tc,excepted_endpoints,2120
enif_tc,exceptions,8
enif_tc,hold_slack_ns,0.005277
enif_tc,max_delays_ns,1.176
enif_tc,period_ns,1.176
enif_tc,power_mw,63.3099
enif_tc,setup_slack_ns,0.017567
enif_tc,synth_cells,37695
enif_tc,timed_endpoints,26655
enif_tc,wire_length_um,343577
enif_tc_revb,bench_cycles_saved_per_identical_pair,1
enif_tc_revb,bench_hit_latency_cycles,8
enif_tc_revb,bench_peak_texels_per_cycle,8
enif_tc_revb,cell_area_um2,5331.21
enif_tc_revb,core_area_um2,21667.2
enif_tc_revb,die_area_um2,22992.9
enif_tc_revb,excepted_endpoints,2120
enif_tc_revb,exceptions,8
enif_tc_revb,hold_slack_ns,0.005791
enif_tc_revb,max_delays_ns,1.176
enif_tc_revb,period_ns,1.176
enif_tc_revb,power_mw,63.3173
enif_tc_revb,setup_slack_ns,0.019774
enif_tc_revb,synth_cells,37804
enif_tc_revb,timed_endpoints,26659
enif_tc_revb,wire_length_um,344768
