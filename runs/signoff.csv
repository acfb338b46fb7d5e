name,figure,value
gemv_slice,bench_group_cycles,2048
gemv_slice,cell_area_um2,18141.8
gemv_slice,core_area_um2,70683.8
gemv_slice,die_area_um2,73044.6
gemv_slice,excepted_endpoints,8
gemv_slice,exceptions,4
gemv_slice,hold_slack_ns,0.00825
gemv_slice,max_delays_ns,0.709
gemv_slice,period_ns,0.709
gemv_slice,power_mw,285.864
gemv_slice,setup_slack_ns,0.007854
gemv_slice,synth_cells,97790
gemv_slice,timed_endpoints,74770
gemv_slice,wire_length_um,1.10391e+06
gemv_slice_b0,bench_group_cycles,2048
gemv_slice_b0,cell_area_um2,18144.2
gemv_slice_b0,core_area_um2,70683.8
gemv_slice_b0,die_area_um2,73044.6
gemv_slice_b0,excepted_endpoints,8
gemv_slice_b0,exceptions,4
gemv_slice_b0,hold_slack_ns,0.00391
gemv_slice_b0,max_delays_ns,0.709
gemv_slice_b0,period_ns,0.709
gemv_slice_b0,power_mw,285.875
gemv_slice_b0,setup_slack_ns,0.007457
gemv_slice_b0,synth_cells,97790
gemv_slice_b0,timed_endpoints,74770
gemv_slice_b0,wire_length_um,1.10451e+06
gemv_slice_c0,bench_group_cycles,2048
gemv_slice_c0,cell_area_um2,18993.7
gemv_slice_c0,core_area_um2,65621.7
gemv_slice_c0,die_area_um2,67898.5
gemv_slice_c0,excepted_endpoints,8
gemv_slice_c0,exceptions,4
gemv_slice_c0,hold_slack_ns,0.005445
gemv_slice_c0,max_delays_ns,0.709
gemv_slice_c0,period_ns,0.709
gemv_slice_c0,power_mw,290.973
gemv_slice_c0,setup_slack_ns,0.020428
gemv_slice_c0,synth_cells,99103
gemv_slice_c0,timed_endpoints,74770
gemv_slice_c0,wire_length_um,1.15941e+06
gemv_slice_c1,bench_group_cycles,2048
gemv_slice_c1,cell_area_um2,19182.8
gemv_slice_c1,core_area_um2,65621.7
gemv_slice_c1,die_area_um2,67898.5
gemv_slice_c1,excepted_endpoints,8
gemv_slice_c1,exceptions,4
gemv_slice_c1,hold_slack_ns,0.000569
gemv_slice_c1,max_delays_ns,0.709
gemv_slice_c1,period_ns,0.709
gemv_slice_c1,power_mw,291.135
gemv_slice_c1,setup_slack_ns,0.005644
gemv_slice_c1,synth_cells,96651
gemv_slice_c1,timed_endpoints,74834
gemv_slice_c1,wire_length_um,1.16451e+06
gemv_slice_c3,bench_group_cycles,2048
gemv_slice_c3,cell_area_um2,18807.1
gemv_slice_c3,core_area_um2,65621.7
gemv_slice_c3,die_area_um2,67898.5
gemv_slice_c3,excepted_endpoints,8
gemv_slice_c3,exceptions,4
gemv_slice_c3,hold_slack_ns,0.003591
gemv_slice_c3,max_delays_ns,0.709
gemv_slice_c3,period_ns,0.709
gemv_slice_c3,power_mw,289.9
gemv_slice_c3,setup_slack_ns,0.009296
gemv_slice_c3,synth_cells,98029
gemv_slice_c3,timed_endpoints,75026
gemv_slice_c3,wire_length_um,1.13729e+06
