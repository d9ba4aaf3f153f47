name,figure,value
armyworm_me,bench_cycles_per_block,389
armyworm_me,cell_area_um2,5534.26
armyworm_me,core_area_um2,307533
armyworm_me,die_area_um2,308121
armyworm_me,excepted_endpoints,1698
armyworm_me,exceptions,11
armyworm_me,hold_slack_ns,0.004798
armyworm_me,max_delays_ns,12.5251
armyworm_me,multicycles,9
armyworm_me,period_ns,0.8417
armyworm_me,power_mw,650.421
armyworm_me,setup_slack_ns,-0.198245
armyworm_me,synth_cells,25283
armyworm_me,timed_endpoints,38940
armyworm_me,wire_length_um,739510
search_partition,bench_search_cycles,4335
search_partition,cell_area_um2,4156.36
search_partition,core_area_um2,22081.9
search_partition,die_area_um2,22756.1
search_partition,excepted_endpoints,0
search_partition,exceptions,3
search_partition,hold_slack_ns,0.001754
search_partition,period_ns,0.8417
search_partition,power_mw,78.3427
search_partition,setup_slack_ns,0.003569
search_partition,synth_cells,24427
search_partition,timed_endpoints,21650
search_partition,wire_length_um,257432
