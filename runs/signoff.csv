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
larches_bfe6,bench_latency_cycles,16
larches_bfe6,bench_period_cycles,9
larches_bfe6,cell_area_um2,5538.01
larches_bfe6,core_area_um2,18380.6
larches_bfe6,die_area_um2,19606.7
larches_bfe6,excepted_endpoints,2662
larches_bfe6,exceptions,10
larches_bfe6,hold_slack_ns,0.007368
larches_bfe6,latency_spread_cycles,0
larches_bfe6,max_delays_ns,10.9042
larches_bfe6,period_ns,0.904224
larches_bfe6,power_mw,62.7932
larches_bfe6,setup_slack_ns,0.023235
larches_bfe6,synth_cells,32598
larches_bfe6,timed_endpoints,29762
larches_bfe6,wire_length_um,220786
