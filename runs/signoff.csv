name,figure,value
kribi,bench_cycles,33480
kribi,bench_quiet_slot_cycles,7908
kribi,bench_vectors_per_kcycle,491.2
kribi,cell_area_um2,3624.24
kribi,core_area_um2,137463
kribi,die_area_um2,138475
kribi,excepted_endpoints,996
kribi,exceptions,14
kribi,hold_slack_ns,0.012622
kribi,max_delays_ns,0.74
kribi,period_ns,0.7407
kribi,power_mw,396.273
kribi,setup_slack_ns,0.016227
kribi,synth_cells,18541
kribi,timed_endpoints,18598
kribi,wire_length_um,321347
kribi_engine,bench_cycles,33480
kribi_engine,bench_quiet_slot_cycles,7908
kribi_engine,bench_vectors_per_kcycle,491.2
kribi_engine,cell_area_um2,14088.3
kribi_engine,core_area_um2,28718.5
kribi_engine,die_area_um2,29178.7
kribi_engine,excepted_endpoints,0
kribi_engine,exceptions,2
kribi_engine,hold_slack_ns,0.012227
kribi_engine,period_ns,0.7407
kribi_engine,power_mw,94.7429
kribi_engine,setup_slack_ns,0.00797
kribi_engine,synth_cells,78477
kribi_engine,timed_endpoints,67148
kribi_engine,wire_length_um,687604
