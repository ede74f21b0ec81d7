name,figure,value
attention_score,bench_half_alternate_per_kcycle,1000
attention_score,bench_half_random_per_kcycle,1000
attention_score,bench_row_cycles_1,5
attention_score,bench_row_cycles_12,12
attention_score,bench_row_cycles_16,16
attention_score,bench_row_cycles_2,5.5
attention_score,bench_row_cycles_28,28
attention_score,bench_row_cycles_3,5.9
attention_score,bench_row_cycles_4,6.4
attention_score,bench_row_cycles_5,6.9
attention_score,bench_row_cycles_6,7.4
attention_score,bench_row_cycles_7,8
attention_score,bench_row_cycles_8,8
attention_score,bench_row_cycles_9,9
attention_score,bench_scores_per_kcycle,1000
attention_score,bench_whole_run_per_kcycle,875
attention_score,cell_area_um2,10940.9
attention_score,core_area_um2,41024.8
attention_score,die_area_um2,42861.4
attention_score,excepted_endpoints,4
attention_score,exceptions,6
attention_score,hold_slack_ns,0.003156
attention_score,max_delays_ns,1.176
attention_score,period_ns,1.176
attention_score,power_mw,68.0296
attention_score,setup_slack_ns,0.008652
attention_score,synth_cells,73544
attention_score,timed_endpoints,38546
attention_score,wire_length_um,760043
