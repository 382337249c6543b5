name,figure,value
bkh_comp,bench_row_cycles,4192
bkh_comp,cell_area_um2,6502.69
bkh_comp,core_area_um2,17725.8
bkh_comp,die_area_um2,18897.1
bkh_comp,excepted_endpoints,0
bkh_comp,exceptions,3
bkh_comp,hold_slack_ns,0.010743
bkh_comp,period_ns,0.888
bkh_comp,power_mw,60.5182
bkh_comp,setup_slack_ns,0.030498
bkh_comp,synth_cells,36601
bkh_comp,timed_endpoints,27996
bkh_comp,wire_length_um,262720
bkh_comp_b0,bench_row_cycles,4192
bkh_comp_b0,cell_area_um2,6593.79
bkh_comp_b0,core_area_um2,17725.8
bkh_comp_b0,die_area_um2,18897.1
bkh_comp_b0,excepted_endpoints,0
bkh_comp_b0,exceptions,3
bkh_comp_b0,hold_slack_ns,0.010546
bkh_comp_b0,period_ns,0.888
bkh_comp_b0,power_mw,60.6975
bkh_comp_b0,setup_slack_ns,0.020387
bkh_comp_b0,synth_cells,36601
bkh_comp_b0,timed_endpoints,27996
bkh_comp_b0,wire_length_um,263634
bkh_comp_b1,bench_row_cycles,4192
bkh_comp_b1,cell_area_um2,6602.76
bkh_comp_b1,core_area_um2,17725.8
bkh_comp_b1,die_area_um2,18897.1
bkh_comp_b1,excepted_endpoints,0
bkh_comp_b1,exceptions,3
bkh_comp_b1,hold_slack_ns,0.010546
bkh_comp_b1,period_ns,0.888
bkh_comp_b1,power_mw,60.7208
bkh_comp_b1,setup_slack_ns,0.020795
bkh_comp_b1,synth_cells,37180
bkh_comp_b1,timed_endpoints,27996
bkh_comp_b1,wire_length_um,265020
bkh_slice,bench_row_cycles,4192
bkh_slice,cell_area_um2,5265.74
bkh_slice,core_area_um2,23152.1
bkh_slice,die_area_um2,23832.6
bkh_slice,excepted_endpoints,0
bkh_slice,exceptions,3
bkh_slice,hold_slack_ns,0.008784
bkh_slice,period_ns,0.888
bkh_slice,power_mw,42.7544
bkh_slice,setup_slack_ns,0.047553
bkh_slice,synth_cells,23880
bkh_slice,timed_endpoints,32448
bkh_slice,wire_length_um,206603
bkh_slice_b0,bench_row_cycles,4192
bkh_slice_b0,cell_area_um2,5336.24
bkh_slice_b0,core_area_um2,23152.1
bkh_slice_b0,die_area_um2,23832.6
bkh_slice_b0,excepted_endpoints,0
bkh_slice_b0,exceptions,3
bkh_slice_b0,hold_slack_ns,0.009212
bkh_slice_b0,period_ns,0.888
bkh_slice_b0,power_mw,42.7819
bkh_slice_b0,setup_slack_ns,0.047554
bkh_slice_b0,synth_cells,23880
bkh_slice_b0,timed_endpoints,32448
bkh_slice_b0,wire_length_um,207013
bkh_top,bench_row_cycles,4192
bkh_top,cell_area_um2,2479.91
bkh_top,core_area_um2,138430
bkh_top,die_area_um2,140255
bkh_top,excepted_endpoints,16444
bkh_top,exceptions,18
bkh_top,hold_slack_ns,0.010001
bkh_top,max_delays_ns,5.888
bkh_top,outline_ratio,2
bkh_top,period_ns,0.888
bkh_top,power_mw,236.919
bkh_top,setup_slack_ns,0.062673
bkh_top,synth_cells,9923
bkh_top,timed_endpoints,15608
bkh_top,wire_length_um,172813
bkh_top_b0,bench_row_cycles,4192
bkh_top_b0,cell_area_um2,2495.88
bkh_top_b0,core_area_um2,138430
bkh_top_b0,die_area_um2,140255
bkh_top_b0,excepted_endpoints,16444
bkh_top_b0,exceptions,18
bkh_top_b0,hold_slack_ns,0.012739
bkh_top_b0,max_delays_ns,5.888
bkh_top_b0,outline_ratio,2
bkh_top_b0,period_ns,0.888
bkh_top_b0,power_mw,237.217
bkh_top_b0,setup_slack_ns,0.033169
bkh_top_b0,synth_cells,9923
bkh_top_b0,timed_endpoints,15608
bkh_top_b0,wire_length_um,173021
bkh_top_b1,bench_row_cycles,4192
bkh_top_b1,cell_area_um2,2495.88
bkh_top_b1,core_area_um2,138430
bkh_top_b1,die_area_um2,140255
bkh_top_b1,excepted_endpoints,16444
bkh_top_b1,exceptions,18
bkh_top_b1,hold_slack_ns,0.012739
bkh_top_b1,max_delays_ns,5.888
bkh_top_b1,outline_ratio,2
bkh_top_b1,period_ns,0.888
bkh_top_b1,power_mw,237.24
bkh_top_b1,setup_slack_ns,0.033169
bkh_top_b1,synth_cells,9923
bkh_top_b1,timed_endpoints,15608
bkh_top_b1,wire_length_um,173021
