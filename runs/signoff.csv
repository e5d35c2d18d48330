name,figure,value
marina_ddc,bench_full_load_end_ns,13472.9
marina_ddc,bench_full_load_start_ns,11453.1
marina_ddc,bench_full_rate_cycles_per_sample,32
marina_ddc,cell_area_um2,10714.9
marina_ddc,core_area_um2,29560.7
marina_ddc,die_area_um2,30477.3
marina_ddc,excepted_endpoints,188
marina_ddc,exceptions,20
marina_ddc,hold_slack_ns,0.007367
marina_ddc,max_delays_ns,2.2889
marina_ddc,period_ns,0.8889
marina_ddc,power_mw,54.509
marina_ddc,setup_slack_ns,0.136565
marina_ddc,synth_cells,79255
marina_ddc,timed_endpoints,27575
marina_ddc,wire_length_um,319487
