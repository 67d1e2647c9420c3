name,figure,value
lenoir_boa,bench_frame_cycles,16384
lenoir_boa,bench_profile_latency,13
lenoir_boa,bench_update_cycles,292
lenoir_boa,cell_area_um2,633057
lenoir_boa,core_area_um2,1.26374e+06
lenoir_boa,die_area_um2,1.29775e+06
lenoir_boa,die_aspect_ratio,5
lenoir_boa,excepted_endpoints,2710
lenoir_boa,exceptions,20
lenoir_boa,hold_slack_ns,0.014828
lenoir_boa,max_delays_ns,7.3
lenoir_boa,period_ns,7.3
lenoir_boa,power_mw,56.9821
lenoir_boa,setup_slack_ns,0.125092
lenoir_boa,synth_cells,35518
lenoir_boa,timed_endpoints,21859
lenoir_boa,tracking_margin_cycles,16092
lenoir_boa,wire_length_um,1.58641e+06
lenoir_boa-memtest,bench_frame_cycles,16384
lenoir_boa-memtest,bench_march_accesses,48653
lenoir_boa-memtest,bench_march_cycles,1.06637e+06
lenoir_boa-memtest,bench_march_reg_cycles_per_access,8
lenoir_boa-memtest,bench_profile_latency,13
lenoir_boa-memtest,bench_update_cycles,292
lenoir_boa-memtest,cell_area_um2,651769
lenoir_boa-memtest,core_area_um2,1.26374e+06
lenoir_boa-memtest,die_area_um2,1.29775e+06
lenoir_boa-memtest,die_aspect_ratio,5
lenoir_boa-memtest,excepted_endpoints,2988
lenoir_boa-memtest,exceptions,22
lenoir_boa-memtest,hold_slack_ns,0.016136
lenoir_boa-memtest,max_delays_ns,7.3
lenoir_boa-memtest,multicycles,3
lenoir_boa-memtest,period_ns,7.3
lenoir_boa-memtest,power_mw,57.0885
lenoir_boa-memtest,setup_slack_ns,0.208093
lenoir_boa-memtest,synth_cells,36477
lenoir_boa-memtest,timed_endpoints,22891
lenoir_boa-memtest,tracking_margin_cycles,16092
lenoir_boa-memtest,wire_length_um,1.97508e+06
