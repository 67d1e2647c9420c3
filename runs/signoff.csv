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
