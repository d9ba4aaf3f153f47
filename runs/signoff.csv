name,figure,value
search_partition,bench_search_cycles,4335
search_partition,cell_area_um2,4156.36
search_partition,core_area_um2,22081.9
search_partition,die_area_um2,22756.1
search_partition,excepted_endpoints,0
search_partition,exceptions,4
search_partition,hold_slack_ns,0.001754
search_partition,period_ns,0.8417
search_partition,power_mw,78.3427
search_partition,setup_slack_ns,0.003569
search_partition,synth_cells,24427
search_partition,timed_endpoints,17710
search_partition,wire_length_um,257432
