name,figure,value
vitebsk_csm,bench_latency_cycles,8
vitebsk_csm,bench_line_cycles,1338
vitebsk_csm,cell_area_um2,285630
vitebsk_csm,core_area_um2,5.50561e+06
vitebsk_csm,die_area_um2,5.60818e+06
vitebsk_csm,excepted_endpoints,564
vitebsk_csm,exceptions,24
vitebsk_csm,hold_slack_ns,0.114084
vitebsk_csm,max_delays_ns,8
vitebsk_csm,period_ns,11.574
vitebsk_csm,power_mw,68.406
vitebsk_csm,setup_slack_ns,1.84299
vitebsk_csm,synth_cells,15664
vitebsk_csm,timed_endpoints,24710
vitebsk_csm,wire_length_um,2.17778e+06
vitebsk_csm_100,bench_latency_cycles,7
vitebsk_csm_100,bench_line_cycles,1383
vitebsk_csm_100,cell_area_um2,285630
vitebsk_csm_100,core_area_um2,5.50561e+06
vitebsk_csm_100,die_area_um2,5.60818e+06
vitebsk_csm_100,excepted_endpoints,564
vitebsk_csm_100,exceptions,24
vitebsk_csm_100,hold_slack_ns,0.114084
vitebsk_csm_100,max_delays_ns,8
vitebsk_csm_100,period_ns,10
vitebsk_csm_100,power_mw,71.3152
vitebsk_csm_100,setup_slack_ns,0.316994
vitebsk_csm_100,synth_cells,15664
vitebsk_csm_100,timed_endpoints,24710
vitebsk_csm_100,wire_length_um,2.17778e+06
vitebsk_csm_deep,bench_latency_cycles,8
vitebsk_csm_deep,bench_line_cycles,1338
vitebsk_csm_deep,cell_area_um2,329581
vitebsk_csm_deep,core_area_um2,8.11494e+06
vitebsk_csm_deep,die_area_um2,8.23937e+06
vitebsk_csm_deep,excepted_endpoints,564
vitebsk_csm_deep,exceptions,24
vitebsk_csm_deep,hold_slack_ns,0.103414
vitebsk_csm_deep,max_delays_ns,8
vitebsk_csm_deep,period_ns,11.574
vitebsk_csm_deep,power_mw,94.0093
vitebsk_csm_deep,setup_slack_ns,1.82729
vitebsk_csm_deep,synth_cells,17984
vitebsk_csm_deep,timed_endpoints,27934
vitebsk_csm_deep,wire_length_um,2.68598e+06
vitebsk_csm_sq,bench_latency_cycles,7
vitebsk_csm_sq,bench_line_cycles,1383
vitebsk_csm_sq,cell_area_um2,277843
vitebsk_csm_sq,core_area_um2,4.57399e+06
vitebsk_csm_sq,die_area_um2,4.6656e+06
vitebsk_csm_sq,excepted_endpoints,564
vitebsk_csm_sq,exceptions,24
vitebsk_csm_sq,hold_slack_ns,0.104142
vitebsk_csm_sq,max_delays_ns,8
vitebsk_csm_sq,period_ns,10
vitebsk_csm_sq,power_mw,69.0373
vitebsk_csm_sq,setup_slack_ns,0.282839
vitebsk_csm_sq,synth_cells,15664
vitebsk_csm_sq,timed_endpoints,24700
vitebsk_csm_sq,wire_length_um,1.97179e+06
