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
