name,figure,value
scppm_decoder,bench_iteration_cycles,12480
scppm_decoder,bench_memtest_cycles,30725
scppm_decoder,cell_area_um2,684101
scppm_decoder,core_area_um2,4.35525e+06
scppm_decoder,die_area_um2,4.44738e+06
scppm_decoder,die_aspect_ratio,1.4
scppm_decoder,excepted_endpoints,4364
scppm_decoder,exceptions,11
scppm_decoder,hold_slack_ns,0.088786
scppm_decoder,max_delays_ns,62.8
scppm_decoder,period_ns,12.8
scppm_decoder,power_mw,121.74
scppm_decoder,setup_slack_ns,2.34794
scppm_decoder,synth_cells,52860
scppm_decoder,timed_endpoints,61613
scppm_decoder,wire_length_um,3.80269e+06
scppm_decoder_1v1,bench_iteration_cycles,12480
scppm_decoder_1v1,cell_area_um2,615517
scppm_decoder_1v1,core_area_um2,4.35525e+06
scppm_decoder_1v1,die_area_um2,4.44738e+06
scppm_decoder_1v1,die_aspect_ratio,1.4
scppm_decoder_1v1,excepted_endpoints,3618
scppm_decoder_1v1,exceptions,12
scppm_decoder_1v1,hold_slack_ns,0.137642
scppm_decoder_1v1,max_delays_ns,62.8
scppm_decoder_1v1,period_ns,12.8
scppm_decoder_1v1,power_mw,137.572
scppm_decoder_1v1,setup_slack_ns,1.11884
scppm_decoder_1v1,synth_cells,45864
scppm_decoder_1v1,timed_endpoints,47464
scppm_decoder_1v1,wire_length_um,3.33189e+06
scppm_decoder_1v3v1,bench_iteration_cycles,12480
scppm_decoder_1v3v1,bench_memtest_cycles,30725
scppm_decoder_1v3v1,cell_area_um2,666921
scppm_decoder_1v3v1,core_area_um2,4.35525e+06
scppm_decoder_1v3v1,die_area_um2,4.44738e+06
scppm_decoder_1v3v1,die_aspect_ratio,1.4
scppm_decoder_1v3v1,excepted_endpoints,4276
scppm_decoder_1v3v1,exceptions,11
scppm_decoder_1v3v1,hold_slack_ns,0.116686
scppm_decoder_1v3v1,max_delays_ns,62.8
scppm_decoder_1v3v1,period_ns,12.8
scppm_decoder_1v3v1,power_mw,120.997
scppm_decoder_1v3v1,setup_slack_ns,1.38665
scppm_decoder_1v3v1,synth_cells,49157
scppm_decoder_1v3v1,timed_endpoints,60303
scppm_decoder_1v3v1,wire_length_um,3.72457e+06
scppm_decoder_1v4v1_94mhz,bench_iteration_cycles,12480
scppm_decoder_1v4v1_94mhz,bench_memtest_cycles,30725
scppm_decoder_1v4v1_94mhz,cell_area_um2,670049
scppm_decoder_1v4v1_94mhz,core_area_um2,4.35525e+06
scppm_decoder_1v4v1_94mhz,die_area_um2,4.44738e+06
scppm_decoder_1v4v1_94mhz,die_aspect_ratio,1.4
scppm_decoder_1v4v1_94mhz,excepted_endpoints,4270
scppm_decoder_1v4v1_94mhz,exceptions,11
scppm_decoder_1v4v1_94mhz,hold_slack_ns,0.14491
scppm_decoder_1v4v1_94mhz,max_delays_ns,60.666
scppm_decoder_1v4v1_94mhz,period_ns,10.666
scppm_decoder_1v4v1_94mhz,power_mw,144.886
scppm_decoder_1v4v1_94mhz,setup_slack_ns,0.636676
scppm_decoder_1v4v1_94mhz,synth_cells,51009
scppm_decoder_1v4v1_94mhz,timed_endpoints,60299
scppm_decoder_1v4v1_94mhz,wire_length_um,3.77638e+06
scppm_decoder_94mhz,bench_iteration_cycles,12480
scppm_decoder_94mhz,bench_memtest_cycles,30725
scppm_decoder_94mhz,cell_area_um2,684101
scppm_decoder_94mhz,core_area_um2,4.35525e+06
scppm_decoder_94mhz,die_area_um2,4.44738e+06
scppm_decoder_94mhz,die_aspect_ratio,1.4
scppm_decoder_94mhz,excepted_endpoints,4364
scppm_decoder_94mhz,exceptions,11
scppm_decoder_94mhz,hold_slack_ns,0.088786
scppm_decoder_94mhz,max_delays_ns,60.666
scppm_decoder_94mhz,period_ns,10.666
scppm_decoder_94mhz,power_mw,145.762
scppm_decoder_94mhz,setup_slack_ns,0.666688
scppm_decoder_94mhz,synth_cells,52860
scppm_decoder_94mhz,timed_endpoints,61613
scppm_decoder_94mhz,wire_length_um,3.80269e+06
