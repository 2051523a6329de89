name,figure,value
gimhaero_mld,bench_element_cycles,128
gimhaero_mld,cell_area_um2,12716.4
gimhaero_mld,core_area_um2,43112.3
gimhaero_mld,die_area_um2,44232.2
gimhaero_mld,excepted_endpoints,0
gimhaero_mld,exceptions,2
gimhaero_mld,hold_slack_ns,0.005262
gimhaero_mld,period_ns,0.941176
gimhaero_mld,power_mw,78.5325
gimhaero_mld,setup_slack_ns,0.005479
gimhaero_mld,synth_cells,83689
gimhaero_mld,timed_endpoints,47606
gimhaero_mld,wire_length_um,557852
