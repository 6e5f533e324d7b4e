name,figure,value
olivinex_pe,bench_frame_cycles,13999
olivinex_pe,bench_latency_cycles,8957
olivinex_pe,bench_steady_end_ns,3.64348e+06
olivinex_pe,bench_steady_start_ns,3.24354e+06
olivinex_pe,cell_area_um2,1.87027e+06
olivinex_pe,core_area_um2,3.98338e+06
olivinex_pe,die_area_um2,7.40711e+06
olivinex_pe,excepted_endpoints,4510
olivinex_pe,exceptions,23
olivinex_pe,hold_slack_ns,-1.15137
olivinex_pe,max_delays_ns,47.1429
olivinex_pe,multicycles,6
olivinex_pe,period_ns,7.14286
olivinex_pe,power_mw,136.005
olivinex_pe,setup_slack_ns,-5.25693
olivinex_pe,synth_cells,178428
olivinex_pe,timed_endpoints,111467
olivinex_pe,wire_length_um,6.12188e+06
