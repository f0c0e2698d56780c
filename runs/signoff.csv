name,figure,value
larches_bfe,bench_latency_cycles,16
larches_bfe,bench_period_cycles,9
larches_bfe,cell_area_um2,6513.8
larches_bfe,core_area_um2,22786.8
larches_bfe,die_area_um2,24147.3
larches_bfe,excepted_endpoints,2720
larches_bfe,exceptions,10
larches_bfe,hold_slack_ns,0.0102
larches_bfe,latency_spread_cycles,0
larches_bfe,max_delays_ns,10.9042
larches_bfe,period_ns,0.904224
larches_bfe,power_mw,44.186
larches_bfe,setup_slack_ns,0.042664
larches_bfe,synth_cells,38658
larches_bfe,timed_endpoints,34017
larches_bfe,wire_length_um,223711
larches_bfe6,bench_latency_cycles,16
larches_bfe6,bench_period_cycles,9
larches_bfe6,cell_area_um2,5622.78
larches_bfe6,core_area_um2,18380.6
larches_bfe6,die_area_um2,19606.7
larches_bfe6,excepted_endpoints,2676
larches_bfe6,exceptions,10
larches_bfe6,hold_slack_ns,0.008004
larches_bfe6,latency_spread_cycles,0
larches_bfe6,max_delays_ns,10.9042
larches_bfe6,period_ns,0.904224
larches_bfe6,power_mw,62.7635
larches_bfe6,setup_slack_ns,0.032778
larches_bfe6,synth_cells,32696
larches_bfe6,timed_endpoints,29865
larches_bfe6,wire_length_um,225757
larches_bfe6_trial,bench_latency_cycles,16
larches_bfe6_trial,bench_period_cycles,9
larches_bfe6_trial,cell_area_um2,5622.78
larches_bfe6_trial,core_area_um2,18380.6
larches_bfe6_trial,die_area_um2,19606.7
larches_bfe6_trial,excepted_endpoints,2676
larches_bfe6_trial,exceptions,10
larches_bfe6_trial,hold_slack_ns,0.008004
larches_bfe6_trial,latency_spread_cycles,0
larches_bfe6_trial,max_delays_ns,10.9042
larches_bfe6_trial,period_ns,0.904224
larches_bfe6_trial,power_mw,62.7635
larches_bfe6_trial,setup_slack_ns,0.032778
larches_bfe6_trial,synth_cells,32734
larches_bfe6_trial,timed_endpoints,29865
larches_bfe6_trial,wire_length_um,225757
larches_bfe_trial,bench_latency_cycles,16
larches_bfe_trial,bench_period_cycles,9
larches_bfe_trial,cell_area_um2,6513.8
larches_bfe_trial,core_area_um2,22786.8
larches_bfe_trial,die_area_um2,24147.3
larches_bfe_trial,excepted_endpoints,2720
larches_bfe_trial,exceptions,10
larches_bfe_trial,hold_slack_ns,0.0102
larches_bfe_trial,latency_spread_cycles,0
larches_bfe_trial,max_delays_ns,10.9042
larches_bfe_trial,period_ns,0.904224
larches_bfe_trial,power_mw,44.1859
larches_bfe_trial,setup_slack_ns,0.042664
larches_bfe_trial,synth_cells,38605
larches_bfe_trial,timed_endpoints,34017
larches_bfe_trial,wire_length_um,223712
