name,figure,value
tmb_bank,bench_completion_latency_cycles,15
tmb_bank,bench_egress_gbps,601.2
tmb_bank,cell_area_um2,10750.9
tmb_bank,core_area_um2,24559.7
tmb_bank,die_area_um2,25264.2
tmb_bank,excepted_endpoints,0
tmb_bank,exceptions,4
tmb_bank,hold_slack_ns,0.008504
tmb_bank,period_ns,0.851
tmb_bank,power_mw,55.2684
tmb_bank,setup_slack_ns,0.006668
tmb_bank,synth_cells,45987
tmb_bank,timed_endpoints,69238
tmb_bank,wire_length_um,656847
tmb_bank_eco,bench_completion_latency_cycles,15
tmb_bank_eco,bench_egress_gbps,601.06
tmb_bank_eco,cell_area_um2,10768.4
tmb_bank_eco,core_area_um2,24559.7
tmb_bank_eco,die_area_um2,25264.2
tmb_bank_eco,excepted_endpoints,0
tmb_bank_eco,exceptions,4
tmb_bank_eco,hold_slack_ns,0.008504
tmb_bank_eco,period_ns,0.851
tmb_bank_eco,power_mw,55.2911
tmb_bank_eco,setup_slack_ns,0.006598
tmb_bank_eco,synth_cells,45965
tmb_bank_eco,timed_endpoints,69238
tmb_bank_eco,wire_length_um,666130
tmb_top,bench_completion_latency_cycles,15
tmb_top,bench_egress_gbps,601.2
tmb_top,cell_area_um2,15127.3
tmb_top,core_area_um2,96479.9
tmb_top,die_area_um2,159923
tmb_top,excepted_endpoints,4
tmb_top,exceptions,8
tmb_top,hold_slack_ns,0.003456
tmb_top,max_delays_ns,1.851
tmb_top,period_ns,0.851
tmb_top,power_mw,282.54
tmb_top,setup_slack_ns,0.012433
tmb_top,synth_cells,47018
tmb_top,timed_endpoints,115356
tmb_top,wire_length_um,1.80246e+06
tmb_top_eco,bench_completion_latency_cycles,15
tmb_top_eco,bench_egress_gbps,601.06
tmb_top_eco,cell_area_um2,15226.3
tmb_top_eco,core_area_um2,96479.9
tmb_top_eco,die_area_um2,159923
tmb_top_eco,excepted_endpoints,4
tmb_top_eco,exceptions,8
tmb_top_eco,hold_slack_ns,0.004934
tmb_top_eco,max_delays_ns,1.851
tmb_top_eco,period_ns,0.851
tmb_top_eco,power_mw,282.885
tmb_top_eco,setup_slack_ns,0.00737
tmb_top_eco,synth_cells,47018
tmb_top_eco,timed_endpoints,115356
tmb_top_eco,wire_length_um,1.80832e+06
tmb_xlat,bench_completion_latency_cycles,15
tmb_xlat,bench_egress_gbps,601.2
tmb_xlat,cell_area_um2,7775.28
tmb_xlat,core_area_um2,12111.9
tmb_xlat,die_area_um2,12769.7
tmb_xlat,excepted_endpoints,2092
tmb_xlat,exceptions,8
tmb_xlat,hold_slack_ns,0.007067
tmb_xlat,max_delays_ns,10.851
tmb_xlat,period_ns,0.851
tmb_xlat,power_mw,15.2416
tmb_xlat,setup_slack_ns,0.032878
tmb_xlat,synth_cells,46083
tmb_xlat,timed_endpoints,41492
tmb_xlat,wire_length_um,352035
