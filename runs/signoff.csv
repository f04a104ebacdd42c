name,figure,value
vitebsk_csm,bench_latency_cycles,8
vitebsk_csm,bench_line_cycles,1338
vitebsk_csm,cell_area_um2,277828
vitebsk_csm,core_area_um2,5.50561e+06
vitebsk_csm,die_area_um2,5.60818e+06
vitebsk_csm,excepted_endpoints,564
vitebsk_csm,exceptions,24
vitebsk_csm,hold_slack_ns,0.074502
vitebsk_csm,max_delays_ns,8
vitebsk_csm,period_ns,11.574
vitebsk_csm,power_mw,103.844
vitebsk_csm,setup_slack_ns,1.59766
vitebsk_csm,synth_cells,15389
vitebsk_csm,timed_endpoints,25020
vitebsk_csm,wire_length_um,2.17487e+06
