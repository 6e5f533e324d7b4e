name,figure,value
olivinex_pe,bench_frame_cycles,13999
olivinex_pe,bench_latency_cycles,8956
olivinex_pe,bench_steady_end_ns,3.64914e+06
olivinex_pe,bench_steady_start_ns,3.2492e+06
olivinex_pe,cell_area_um2,1.83922e+06
olivinex_pe,core_area_um2,3.98338e+06
olivinex_pe,die_area_um2,7.40711e+06
olivinex_pe,excepted_endpoints,4510
olivinex_pe,exceptions,22
olivinex_pe,hold_slack_ns,-0.013071
olivinex_pe,max_delays_ns,47.1429
olivinex_pe,multicycles,6
olivinex_pe,period_ns,7.14286
olivinex_pe,power_mw,120.989
olivinex_pe,setup_slack_ns,-0.081156
olivinex_pe,synth_cells,184547
olivinex_pe,timed_endpoints,111425
olivinex_pe,wire_length_um,6.53769e+06
