name,figure,value
attention_score,bench_scores_per_kcycle,1000
attention_score,bench_whole_run_per_kcycle,875
attention_score,cell_area_um2,10827.4
attention_score,core_area_um2,41024.8
attention_score,die_area_um2,42861.4
attention_score,excepted_endpoints,4
attention_score,exceptions,6
attention_score,hold_slack_ns,0.003256
attention_score,max_delays_ns,1.176
attention_score,period_ns,1.176
attention_score,power_mw,68.1872
attention_score,setup_slack_ns,0.013205
attention_score,synth_cells,72334
attention_score,timed_endpoints,37854
attention_score,wire_length_um,765447
