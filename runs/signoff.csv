name,figure,value
rcp,bench_commit_latency_max_cycles,6
rcp,bench_cycles,3192
rcp,bench_first_pair_sack_latency,27
rcp,bench_input_bits_per_cycle,256
rcp,bench_input_bits_per_cycle_after_fills,256
rcp,bench_input_bits_per_cycle_after_loss,256
rcp,bench_input_bits_per_cycle_controls,256
rcp,bench_input_bits_per_cycle_fills,256
rcp,bench_input_bits_per_cycle_largest,256
rcp,bench_input_bits_per_cycle_same_bank,256
rcp,bench_peak_end_ns,20724
rcp,bench_peak_start_ns,7636
rcp,cell_area_um2,4.79901e+06
rcp,core_area_um2,1.20635e+07
rcp,die_area_um2,1.22176e+07
rcp,excepted_endpoints,12092
rcp,exceptions,7
rcp,hold_slack_ns,0.109196
rcp,max_delays_ns,34.4
rcp,period_ns,8
rcp,power_mw,270.152
rcp,setup_slack_ns,0.059785
rcp,synth_cells,184888
rcp,timed_endpoints,323667
rcp,wire_length_um,2.26588e+07
