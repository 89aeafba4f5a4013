name,figure,value
tmb_bank,bench_completion_latency_cycles,15
tmb_bank,bench_egress_gbps,601.2
tmb_bank,cell_area_um2,10767.3
tmb_bank,core_area_um2,24559.7
tmb_bank,die_area_um2,25264.2
tmb_bank,hold_slack_ns,0.007181
tmb_bank,period_ns,0.851
tmb_bank,power_mw,55.5131
tmb_bank,setup_slack_ns,0.004267
tmb_bank,synth_cells,45155
tmb_bank,wire_length_um,617160
