name,figure,value
gemv_slice,bench_group_cycles,2048
gemv_slice,cell_area_um2,18528
gemv_slice,core_area_um2,70683.8
gemv_slice,die_area_um2,73044.6
gemv_slice,excepted_endpoints,8
gemv_slice,exceptions,4
gemv_slice,hold_slack_ns,0.006003
gemv_slice,max_delays_ns,0.709
gemv_slice,period_ns,0.709
gemv_slice,power_mw,287.033
gemv_slice,setup_slack_ns,0.014806
gemv_slice,synth_cells,97790
gemv_slice,timed_endpoints,74770
gemv_slice,wire_length_um,1.16326e+06
