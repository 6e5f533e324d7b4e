run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2
pad_ring_sweep,9943b5d,2_floorplan,,,,,,
synthesis_speed_script,53d8e5d,1_synth,,,,,,1840143
synthesis_hierarchical,53d8e5d,none,,,,,,
placement_scan,53d8e5d,7_repair,-1.965,-251.07,0.032,190,,2697912
placement_repair_sizing,53d8e5d,7_repair,-1.968,-61.63,0.032,,,2700298
placement_field_model,8d4b945,7_repair,-2.493,-126.04,0.032,213,,2207453
placement_five_columns,34e645e,7_repair,-0.547,-4.43,0.032,385,,2142341
placement_slew_bound,4c1693d,7_repair,-0.008,-0.01,0.04,95,,2155441
supply_grid_pads,f2af638,8_cts,,,,,,
first_full_pass,7ef52fd,final,-4.38,-125.11,-0.21,667,244,2345822
floorplan_edges,49f979d,7_repair,0.09,0.00,0.03,0,,2193389
fill_density,854bf90,gds,,,,,,
clock_tree_rework,ce32742,8_cts,-0.10,-0.26,-0.37,,,2256803
second_pass,fb75203,final,-0.96,-4.12,-0.105,0,0,2378638
second_pass_rtl,9b994f6,final,-0.08,,-0.07,0,0,2378638
third_pass,aa91e99,9_global_route,-0.75,-48.49,-0.93,0,,2315282
fourth_pass,9b13fac,9_global_route,-0.60,-81.89,-0.08,0,,2318038
synthesis_adders,897783c,1_synth,,,,,,1347526
fifth_pass,4d664eb,9_global_route,-0.21,-6.26,-0.02,0,,2344890
fourth_pass,9b13fac,9_route_first,-0.216,-2.82,-0.23,0,0,
fifth_pass,4d664eb,9_route_first,-0.337,-2.03,-0.048,0,2,
fifth_pass,06bf9d1,10_eco_placed,0.004,0.0,0.020,,,
sixth_pass,7d5140b,9_global_route,-0.15,-2.03,0.01,0,,2293911
fifth_pass,ff87660,final,-0.112,-0.37,0.012,0,0,2351004
placement_buffers,6fa9d56,7_repair,-1.04,-91.59,0.03,,,2189274
area_recovery,864fa7e,9_global_route,-0.71,-170.02,-0.10,,,2287156
sixth_pass,864fa7e,final,0.084,0.0,0.0097,0,0,2302522
sixth_pass_close_trial,1d63c3b,final (copy),0.061,0.0,0.022,0,,
sixth_pass_close_skew_trial,9d68a34,final (copy),0.061,0.0,0.022,0,,
release_1_0,84361ea,final,0.061,0.0,0.022,0,0,2304211
reserved_ports_trial,d212ba4,5_global_place,,,,,,
sram_antennas,60fa1eb,final (copy),,,,,0,
r11,8ce843d,9_route,-0.373,-9.81,0.025,0,0,2300403
r11,aa5950c,final (sign-off),-0.081,-0.41,-0.013,0,0,
r12,1508c6e,9_global_route,-0.13,-1.51,0.02,0,,2298467
r13,1fb313e,9_global_route,-0.18,-4.18,0.03,0,,2294335
r12,1508c6e,9_route,-0.510,,0.038,0,0,
synthesis_mapping,3389e2e,7_repair,-0.82,-35.28,0.03,,,2369208
r14,97c82cd,7_repair,-0.692,-5.6,0.031,,,2441387
r14,97c82cd,8_cts,-0.809,-18.2,0.050,,,2536084
synthesis_mapping,acf7da1,7_repair,-0.21,-1.81,0.03,,,2363094
r16,5111747,7_repair,-0.21,-1.81,0.03,,,2363094
r16,5111747,8_cts,-0.432,-19.3,0.050,,,2456916
r16,5111747,9_global_route (before repair),-1.020,-193.2,,0,,
r16,5111747,9_global_route,-0.59,-52.55,0.02,0,,2476280
r17,7e034c5,7_repair,-0.62,-14.04,0.03,,,2365467
r17,7e034c5,8_cts,-0.82,-47.77,0.05,,,2455703
r17,7e034c5,9_global_route (before repair),-1.31,-439.94,-0.16,0,,
r17,7e034c5,9_global_route,-0.84,-228.30,-0.01,0,,2473121
r17,7e034c5,9_route (extracted),-0.944,-109.82,0.060,0,0,
r17,8671091,10_eco (extracted),-0.270,,0.020,,0,
r17,73cda8d,10_eco (extracted),-0.415,,0.032,,0,
r18,9ce36e3,7_repair,-0.25,-2.53,0.03,,,2365226
r18,9ce36e3,8_cts,-0.64,-22.75,0.05,,,2456635
r18,9ce36e3,9_global_route (before repair),-1.24,-205.49,-0.20,0,,
r18,9ce36e3,9_global_route,-0.69,-109.86,0.02,0,,2469909
r18,9ce36e3,9_route (extracted),-1.155,-103.56,0.042,0,0,
r18,9ce36e3,10_eco (extracted),-0.782,,0.008,,0,
r18,9ce36e3,final (sign-off),-2.673,-29.12,0.020,,0,
r18 close trial,618edde,final (extracted),-0.368,,0.025,,0,
