name,figure,value
me_part,bench_candidate_columns,6
me_part,bench_ctu_cycles,42161
me_part,cell_area_um2,9848.63
me_part,core_area_um2,31996.7
me_part,ctu_cycles_at_8_columns,31620.8
me_part,die_area_um2,31996.7
me_part,excepted_endpoints,0
me_part,exceptions,2
me_part,hold_slack_ns,0.009264
me_part,period_ns,0.909
me_part,power_mw,127.408
me_part,setup_slack_ns,0.034235
me_part,synth_cells,50810
me_part,timed_endpoints,59584
me_part,wire_length_um,503431
me_part_eco,bench_candidate_columns,6
me_part_eco,bench_ctu_cycles,42161
me_part_eco,cell_area_um2,10055.8
me_part_eco,core_area_um2,31996.7
me_part_eco,ctu_cycles_at_8_columns,31620.8
me_part_eco,die_area_um2,31996.7
me_part_eco,excepted_endpoints,0
me_part_eco,exceptions,2
me_part_eco,hold_slack_ns,0.010217
me_part_eco,period_ns,0.909
me_part_eco,power_mw,128.163
me_part_eco,setup_slack_ns,0.026459
me_part_eco,synth_cells,50810
me_part_eco,timed_endpoints,59584
me_part_eco,wire_length_um,522970
me_part_release11,bench_candidate_columns,6
me_part_release11,bench_ctu_cycles,42161
me_part_release11,cell_area_um2,8845.47
me_part_release11,core_area_um2,30063.1
me_part_release11,ctu_cycles_at_8_columns,31620.8
me_part_release11,die_area_um2,30063.1
me_part_release11,excepted_endpoints,0
me_part_release11,exceptions,2
me_part_release11,hold_slack_ns,0.009697
me_part_release11,logic_power_mw,25.3022
me_part_release11,period_ns,0.909
me_part_release11,power_mw,120.208
me_part_release11,setup_slack_ns,0.020278
me_part_release11,synth_cells,42922
me_part_release11,timed_endpoints,56650
me_part_release11,wire_length_um,467909
me_part_release12,bench_candidate_columns,6
me_part_release12,bench_ctu_cycles,42161
me_part_release12,cell_area_um2,9058.52
me_part_release12,core_area_um2,30415.7
me_part_release12,ctu_cycles_at_8_columns,31620.8
me_part_release12,die_area_um2,30415.7
me_part_release12,excepted_endpoints,0
me_part_release12,exceptions,2
me_part_release12,hold_slack_ns,0.009924
me_part_release12,logic_power_mw,25.1409
me_part_release12,period_ns,0.909
me_part_release12,power_mw,120.048
me_part_release12,setup_slack_ns,0.046988
me_part_release12,synth_cells,42922
me_part_release12,timed_endpoints,56650
me_part_release12,wire_length_um,474909
me_part_release12_eco,bench_candidate_columns,6
me_part_release12_eco,bench_ctu_cycles,42161
me_part_release12_eco,cell_area_um2,9058.52
me_part_release12_eco,core_area_um2,30415.7
me_part_release12_eco,ctu_cycles_at_8_columns,31620.8
me_part_release12_eco,die_area_um2,30415.7
me_part_release12_eco,excepted_endpoints,0
me_part_release12_eco,exceptions,2
me_part_release12_eco,hold_slack_ns,0.00992
me_part_release12_eco,period_ns,0.909
me_part_release12_eco,power_mw,120.048
me_part_release12_eco,setup_slack_ns,0.04699
me_part_release12_eco,synth_cells,42482
me_part_release12_eco,timed_endpoints,56656
me_part_release12_eco,wire_length_um,475080
me_part_release13,bench_candidate_columns,6
me_part_release13,bench_ctu_cycles,42161
me_part_release13,cell_area_um2,9197.09
me_part_release13,core_area_um2,30415.7
me_part_release13,ctu_cycles_at_8_columns,31620.8
me_part_release13,die_area_um2,30415.7
me_part_release13,excepted_endpoints,0
me_part_release13,exceptions,2
me_part_release13,hold_slack_ns,0.010328
me_part_release13,period_ns,0.833
me_part_release13,power_mw,135.066
me_part_release13,setup_slack_ns,0.016599
me_part_release13,synth_cells,43524
me_part_release13,timed_endpoints,56662
me_part_release13,wire_length_um,468097
me_top,bench_candidate_columns,6
me_top,bench_ctus_per_second,359873
me_top,cell_area_um2,3134.67
me_top,core_area_um2,285451
me_top,ctus_per_second_at_8_columns,479831
me_top,die_area_um2,285451
me_top,excepted_endpoints,20
me_top,exceptions,7
me_top,hold_slack_ns,0.011207
me_top,max_delays_ns,0.909
me_top,period_ns,0.909
me_top,power_mw,1030.83
me_top,setup_slack_ns,0
me_top,synth_cells,13082
me_top,timed_endpoints,17704
me_top,wire_length_um,368061
me_top_eco,bench_candidate_columns,6
me_top_eco,bench_ctus_per_second,359873
me_top_eco,cell_area_um2,3205.34
me_top_eco,core_area_um2,285451
me_top_eco,ctus_per_second_at_8_columns,479831
me_top_eco,die_area_um2,285451
me_top_eco,excepted_endpoints,20
me_top_eco,exceptions,7
me_top_eco,hold_slack_ns,0.011228
me_top_eco,max_delays_ns,0.909
me_top_eco,period_ns,0.909
me_top_eco,power_mw,1037.27
me_top_eco,setup_slack_ns,0
me_top_eco,synth_cells,13082
me_top_eco,timed_endpoints,17704
me_top_eco,wire_length_um,383745
me_top_release11,bench_candidate_columns,6
me_top_release11,bench_ctus_per_second,359873
me_top_release11,cell_area_um2,3295.77
me_top_release11,core_area_um2,269039
me_top_release11,ctus_per_second_at_8_columns,479831
me_top_release11,die_area_um2,269039
me_top_release11,excepted_endpoints,20
me_top_release11,exceptions,7
me_top_release11,hold_slack_ns,0.012174
me_top_release11,max_delays_ns,0.909
me_top_release11,period_ns,0.909
me_top_release11,power_mw,973.627
me_top_release11,setup_slack_ns,0
me_top_release11,synth_cells,13084
me_top_release11,timed_endpoints,17704
me_top_release11,wire_length_um,378117
me_top_release12,bench_candidate_columns,6
me_top_release12,bench_ctus_per_second,359873
me_top_release12,cell_area_um2,3285.38
me_top_release12,core_area_um2,272042
me_top_release12,ctus_per_second_at_8_columns,479831
me_top_release12,die_area_um2,272042
me_top_release12,excepted_endpoints,20
me_top_release12,exceptions,7
me_top_release12,hold_slack_ns,0.013065
me_top_release12,max_delays_ns,0.909
me_top_release12,period_ns,0.909
me_top_release12,power_mw,972.344
me_top_release12,setup_slack_ns,0
me_top_release12,synth_cells,13092
me_top_release12,timed_endpoints,17704
me_top_release12,wire_length_um,356032
me_top_release12_eco,bench_candidate_columns,6
me_top_release12_eco,bench_ctus_per_second,359873
me_top_release12_eco,cell_area_um2,3285.38
me_top_release12_eco,core_area_um2,272042
me_top_release12_eco,ctus_per_second_at_8_columns,479831
me_top_release12_eco,die_area_um2,272042
me_top_release12_eco,excepted_endpoints,20
me_top_release12_eco,exceptions,7
me_top_release12_eco,hold_slack_ns,0.013065
me_top_release12_eco,max_delays_ns,0.909
me_top_release12_eco,period_ns,0.909
me_top_release12_eco,power_mw,972.346
me_top_release12_eco,setup_slack_ns,0
me_top_release12_eco,synth_cells,13072
me_top_release12_eco,timed_endpoints,17704
me_top_release12_eco,wire_length_um,356090
me_top_release13,bench_candidate_columns,6
me_top_release13,bench_ctus_per_second,392707
me_top_release13,cell_area_um2,3403.96
me_top_release13,core_area_um2,272042
me_top_release13,ctus_per_second_at_8_columns,523609
me_top_release13,die_area_um2,272042
me_top_release13,excepted_endpoints,20
me_top_release13,exceptions,7
me_top_release13,hold_slack_ns,0.004811
me_top_release13,max_delays_ns,0.833
me_top_release13,period_ns,0.833
me_top_release13,power_mw,1094.36
me_top_release13,setup_slack_ns,0
me_top_release13,synth_cells,13168
me_top_release13,timed_endpoints,17704
me_top_release13,wire_length_um,386860
