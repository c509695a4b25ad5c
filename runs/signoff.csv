name,figure,value
pdu_quad,bench_dense_round_cycles,100
pdu_quad,bench_round_cycles,103
pdu_quad,bench_slow_round_cycles,139
pdu_quad,bench_split_round_cycles,100
pdu_quad,cell_area_um2,136177
pdu_quad,core_area_um2,208940
pdu_quad,die_area_um2,218219
pdu_quad,excepted_endpoints,0
pdu_quad,exceptions,4
pdu_quad,hold_slack_ns,0.092921
pdu_quad,period_ns,9.09
pdu_quad,power_mw,3.76146
pdu_quad,setup_slack_ns,0.534939
pdu_quad,synth_cells,8645
pdu_quad,timed_endpoints,17312
pdu_quad,wire_length_um,460585
pdu_top,bench_dense_round_cycles,100
pdu_top,bench_round_cycles,103
pdu_top,bench_slow_round_cycles,139
pdu_top,bench_split_round_cycles,100
pdu_top,cell_area_um2,497324
pdu_top,core_area_um2,6.29135e+06
pdu_top,die_area_um2,6.44854e+06
pdu_top,excepted_endpoints,176
pdu_top,exceptions,14
pdu_top,hold_slack_ns,0.074416
pdu_top,max_delays_ns,9
pdu_top,period_ns,9.09
pdu_top,power_mw,173.41
pdu_top,setup_slack_ns,-0.072446
pdu_top,synth_cells,22207
pdu_top,timed_endpoints,32469
pdu_top,wire_length_um,4.05347e+06
