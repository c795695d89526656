name,figure,value
bittern_eap,bench_cycles,13073
bittern_eap,bench_late_results,0
bittern_eap,bench_results_per_kilocycle,6000
bittern_eap,bench_steady_from_ns,5763
bittern_eap,bench_steady_to_ns,7763
bittern_eap,cell_area_um2,13188.5
bittern_eap,core_area_um2,129827
bittern_eap,die_area_um2,130138
bittern_eap,excepted_endpoints,14090
bittern_eap,exceptions,26
bittern_eap,hold_slack_ns,0.008595
bittern_eap,max_delays_ns,1
bittern_eap,multicycles,19
bittern_eap,period_ns,1
bittern_eap,power_mw,130.058
bittern_eap,setup_slack_ns,0.012265
bittern_eap,synth_cells,47512
bittern_eap,timed_endpoints,218890
bittern_eap,wire_length_um,1.44921e+06
eap_partition,bench_cycles,13073
eap_partition,bench_late_results,0
eap_partition,bench_results_per_kilocycle,6000
eap_partition,bench_steady_from_ns,5763
eap_partition,bench_steady_to_ns,7763
eap_partition,cell_area_um2,2817.06
eap_partition,core_area_um2,6865.58
eap_partition,die_area_um2,7249.9
eap_partition,excepted_endpoints,4624
eap_partition,exceptions,16
eap_partition,hold_slack_ns,0.011222
eap_partition,max_delays_ns,1
eap_partition,period_ns,1
eap_partition,power_mw,12.9961
eap_partition,setup_slack_ns,0.012527
eap_partition,synth_cells,13941
eap_partition,timed_endpoints,29672
eap_partition,wire_length_um,158864
