name,figure,value
larches_bfe,bench_latency_cycles,16
larches_bfe,bench_period_cycles,9
larches_bfe,cell_area_um2,6412.43
larches_bfe,core_area_um2,22786.8
larches_bfe,die_area_um2,24147.3
larches_bfe,excepted_endpoints,2706
larches_bfe,exceptions,10
larches_bfe,hold_slack_ns,0.002734
larches_bfe,latency_spread_cycles,0
larches_bfe,max_delays_ns,10.9042
larches_bfe,period_ns,0.904224
larches_bfe,power_mw,44.4226
larches_bfe,setup_slack_ns,0.025013
larches_bfe,synth_cells,38448
larches_bfe,timed_endpoints,33914
larches_bfe,wire_length_um,229777
