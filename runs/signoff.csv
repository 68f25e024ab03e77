name,figure,value
enif_tc,bench_hit_latency_cycles,8
enif_tc,bench_peak_texels_per_cycle,8
enif_tc,cell_area_um2,5328.89
enif_tc,core_area_um2,21667.2
enif_tc,die_area_um2,22992.9
enif_tc,excepted_endpoints,2120
enif_tc,exceptions,8
enif_tc,hold_slack_ns,0.006122
enif_tc,max_delays_ns,1.176
enif_tc,period_ns,1.176
enif_tc,power_mw,63.2796
enif_tc,setup_slack_ns,0.14185
enif_tc,synth_cells,37702
enif_tc,timed_endpoints,26655
enif_tc,wire_length_um,337570
enif_tc_950,bench_hit_latency_cycles,8
enif_tc_950,bench_peak_texels_per_cycle,8
enif_tc_950,cell_area_um2,5328.89
enif_tc_950,core_area_um2,21667.2
enif_tc_950,die_area_um2,22992.9
enif_tc_950,excepted_endpoints,2120
enif_tc_950,exceptions,8
enif_tc_950,hold_slack_ns,0.006122
enif_tc_950,max_delays_ns,1.052
enif_tc_950,period_ns,1.052
enif_tc_950,power_mw,70.5667
enif_tc_950,setup_slack_ns,0.01785
enif_tc_950,synth_cells,37702
enif_tc_950,timed_endpoints,26655
enif_tc_950,wire_length_um,337570
enif_tc_revb,bench_cycles_saved_per_identical_pair,1
enif_tc_revb,bench_hit_latency_cycles,8
enif_tc_revb,bench_peak_texels_per_cycle,8
enif_tc_revb,cell_area_um2,5336.45
enif_tc_revb,core_area_um2,21667.2
enif_tc_revb,die_area_um2,22992.9
enif_tc_revb,excepted_endpoints,2120
enif_tc_revb,exceptions,8
enif_tc_revb,hold_slack_ns,0.008114
enif_tc_revb,max_delays_ns,1.176
enif_tc_revb,period_ns,1.176
enif_tc_revb,power_mw,63.2858
enif_tc_revb,setup_slack_ns,0.140899
enif_tc_revb,synth_cells,37754
enif_tc_revb,timed_endpoints,26659
enif_tc_revb,wire_length_um,339122
enif_tc_revb_950,bench_cycles_saved_per_identical_pair,1
enif_tc_revb_950,bench_hit_latency_cycles,8
enif_tc_revb_950,bench_peak_texels_per_cycle,8
enif_tc_revb_950,cell_area_um2,5336.45
enif_tc_revb_950,core_area_um2,21667.2
enif_tc_revb_950,die_area_um2,22992.9
enif_tc_revb_950,excepted_endpoints,2120
enif_tc_revb_950,exceptions,8
enif_tc_revb_950,hold_slack_ns,0.008114
enif_tc_revb_950,max_delays_ns,1.052
enif_tc_revb_950,period_ns,1.052
enif_tc_revb_950,power_mw,70.5736
enif_tc_revb_950,setup_slack_ns,0.016899
enif_tc_revb_950,synth_cells,37754
enif_tc_revb_950,timed_endpoints,26659
enif_tc_revb_950,wire_length_um,339122
