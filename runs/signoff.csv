name,figure,value
olivinex_pe,bench_frame_cycles,13998
olivinex_pe,bench_latency_cycles,8970
olivinex_pe,bench_steady_end_ns,3.42103e+06
olivinex_pe,bench_steady_start_ns,3.02111e+06
olivinex_pe,cell_area_um2,2.0135e+06
olivinex_pe,core_area_um2,3.98338e+06
olivinex_pe,die_area_um2,7.40711e+06
olivinex_pe,excepted_endpoints,4532
olivinex_pe,exceptions,23
olivinex_pe,hold_slack_ns,0.02046
olivinex_pe,max_delays_ns,47.1429
olivinex_pe,multicycles,6
olivinex_pe,period_ns,7.14286
olivinex_pe,power_mw,133.296
olivinex_pe,setup_slack_ns,-2.6733
olivinex_pe,synth_cells,164062
olivinex_pe,timed_endpoints,124634
olivinex_pe,wire_length_um,7.36422e+06
