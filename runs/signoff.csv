name,figure,value
me_part,bench_candidate_columns,6
me_part,bench_ctu_cycles,42161
me_part,cell_area_um2,9952.96
me_part,core_area_um2,31996.7
me_part,ctu_cycles_at_8_columns,31620.8
me_part,die_area_um2,31996.7
me_part,excepted_endpoints,0
me_part,exceptions,2
me_part,hold_slack_ns,0.006196
me_part,period_ns,0.909
me_part,power_mw,127.333
me_part,setup_slack_ns,0.0319
me_part,synth_cells,50956
me_part,timed_endpoints,59584
me_part,wire_length_um,514096
me_top,bench_candidate_columns,6
me_top,bench_ctus_per_second,359873
me_top,cell_area_um2,3268.11
me_top,core_area_um2,285451
me_top,ctus_per_second_at_8_columns,479831
me_top,die_area_um2,285451
me_top,excepted_endpoints,20
me_top,exceptions,7
me_top,hold_slack_ns,-0.007566
me_top,max_delays_ns,0.909
me_top,period_ns,0.909
me_top,power_mw,1029.95
me_top,setup_slack_ns,0
me_top,synth_cells,13144
me_top,timed_endpoints,17688
me_top,wire_length_um,375128
