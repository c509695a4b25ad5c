name,figure,value
pdu_quad,bench_dense_round_cycles,97
pdu_quad,bench_round_cycles,104
pdu_quad,bench_slow_round_cycles,139
pdu_quad,bench_split_round_cycles,101
pdu_quad,cell_area_um2,137278
pdu_quad,core_area_um2,208940
pdu_quad,die_area_um2,218219
pdu_quad,excepted_endpoints,0
pdu_quad,exceptions,4
pdu_quad,hold_slack_ns,0.078077
pdu_quad,period_ns,9.09
pdu_quad,power_mw,3.87843
pdu_quad,setup_slack_ns,0.520636
pdu_quad,synth_cells,8632
pdu_quad,timed_endpoints,17312
pdu_quad,wire_length_um,464722
pdu_quad_eco,bench_dense_round_cycles,97
pdu_quad_eco,bench_round_cycles,104
pdu_quad_eco,bench_slow_round_cycles,139
pdu_quad_eco,bench_split_round_cycles,101
pdu_quad_eco,cell_area_um2,146863
pdu_quad_eco,core_area_um2,208940
pdu_quad_eco,die_area_um2,218219
pdu_quad_eco,excepted_endpoints,0
pdu_quad_eco,exceptions,4
pdu_quad_eco,hold_slack_ns,0.082673
pdu_quad_eco,period_ns,9.09
pdu_quad_eco,power_mw,3.89915
pdu_quad_eco,setup_slack_ns,0.113722
pdu_quad_eco,synth_cells,9554
pdu_quad_eco,timed_endpoints,17318
pdu_quad_eco,wire_length_um,538946
pdu_top,bench_dense_round_cycles,97
pdu_top,bench_round_cycles,104
pdu_top,bench_slow_round_cycles,139
pdu_top,bench_split_round_cycles,101
pdu_top,cell_area_um2,486595
pdu_top,core_area_um2,6.29135e+06
pdu_top,die_area_um2,6.44854e+06
pdu_top,excepted_endpoints,176
pdu_top,exceptions,14
pdu_top,hold_slack_ns,0.04969
pdu_top,max_delays_ns,9
pdu_top,period_ns,9.09
pdu_top,power_mw,175.596
pdu_top,setup_slack_ns,0.136265
pdu_top,synth_cells,23844
pdu_top,timed_endpoints,33901
pdu_top,wire_length_um,3.80143e+06
pdu_top_eco,bench_dense_round_cycles,97
pdu_top_eco,bench_round_cycles,104
pdu_top_eco,bench_slow_round_cycles,139
pdu_top_eco,bench_split_round_cycles,101
pdu_top_eco,cell_area_um2,486595
pdu_top_eco,core_area_um2,6.29135e+06
pdu_top_eco,die_area_um2,6.44854e+06
pdu_top_eco,excepted_endpoints,176
pdu_top_eco,exceptions,14
pdu_top_eco,hold_slack_ns,0.04969
pdu_top_eco,max_delays_ns,9
pdu_top_eco,period_ns,9.09
pdu_top_eco,power_mw,175.537
pdu_top_eco,setup_slack_ns,0.136265
pdu_top_eco,synth_cells,23844
pdu_top_eco,timed_endpoints,33909
pdu_top_eco,wire_length_um,3.80143e+06
