name,figure,value
home_slice,bench_cycles,2896
home_slice,bench_grants_per_cycle_uniform,4.92
home_slice,bench_peak_end_ns,2348.09
home_slice,bench_peak_start_ns,231.286
home_slice,bench_round_trip_cycles,6
home_slice,cell_area_um2,4477.14
home_slice,core_area_um2,6679.97
home_slice,die_area_um2,6933.61
home_slice,excepted_endpoints,16768
home_slice,exceptions,9
home_slice,hold_slack_ns,0.009419
home_slice,max_delays_ns,11.176
home_slice,period_ns,1.176
home_slice,power_mw,3.01718
home_slice,setup_slack_ns,0.052291
home_slice,synth_cells,17554
home_slice,timed_endpoints,40928
home_slice,wire_length_um,151778
home_slice-eco,bench_cycles,2896
home_slice-eco,bench_grants_per_cycle_uniform,4.92
home_slice-eco,bench_peak_end_ns,2348.09
home_slice-eco,bench_peak_start_ns,231.286
home_slice-eco,bench_round_trip_cycles,6
home_slice-eco,cell_area_um2,4464.24
home_slice-eco,core_area_um2,6679.97
home_slice-eco,die_area_um2,6933.61
home_slice-eco,excepted_endpoints,16758
home_slice-eco,exceptions,9
home_slice-eco,hold_slack_ns,0.010616
home_slice-eco,max_delays_ns,11.176
home_slice-eco,period_ns,1.176
home_slice-eco,power_mw,3.15595
home_slice-eco,setup_slack_ns,0.027741
home_slice-eco,synth_cells,18080
home_slice-eco,timed_endpoints,40913
home_slice-eco,wire_length_um,146547
keitele_tsa,bench_cycles,2896
keitele_tsa,bench_grants_per_cycle_uniform,4.92
keitele_tsa,bench_peak_end_ns,2348.09
keitele_tsa,bench_peak_start_ns,231.286
keitele_tsa,bench_round_trip_cycles,6
keitele_tsa,cell_area_um2,2633.83
keitele_tsa,core_area_um2,78137.9
keitele_tsa,die_area_um2,78758.5
keitele_tsa,excepted_endpoints,7029
keitele_tsa,exceptions,19
keitele_tsa,hold_slack_ns,0.006383
keitele_tsa,max_delays_ns,26.882
keitele_tsa,period_ns,1.176
keitele_tsa,power_mw,29.7812
keitele_tsa,setup_slack_ns,0.131202
keitele_tsa,synth_cells,11652
keitele_tsa,timed_endpoints,16877
keitele_tsa,wire_length_um,368186
keitele_tsa-eco,bench_cycles,2896
keitele_tsa-eco,bench_grants_per_cycle_uniform,4.92
keitele_tsa-eco,bench_peak_end_ns,2348.09
keitele_tsa-eco,bench_peak_start_ns,231.286
keitele_tsa-eco,bench_round_trip_cycles,6
keitele_tsa-eco,cell_area_um2,2727.95
keitele_tsa-eco,core_area_um2,78137.9
keitele_tsa-eco,die_area_um2,78758.5
keitele_tsa-eco,excepted_endpoints,7029
keitele_tsa-eco,exceptions,19
keitele_tsa-eco,hold_slack_ns,0.011712
keitele_tsa-eco,max_delays_ns,26.882
keitele_tsa-eco,period_ns,1.176
keitele_tsa-eco,power_mw,31.1005
keitele_tsa-eco,setup_slack_ns,0.111087
keitele_tsa-eco,synth_cells,11817
keitele_tsa-eco,timed_endpoints,16877
keitele_tsa-eco,wire_length_um,372337
