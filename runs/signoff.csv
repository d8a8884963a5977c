name,figure,value
kribi,bench_cycles,21113
kribi,bench_quiet_slot_cycles,7915
kribi,bench_vectors_per_kcycle,1000
kribi,cell_area_um2,3414.69
kribi,core_area_um2,154293
kribi,die_area_um2,155355
kribi,excepted_endpoints,948
kribi,exceptions,14
kribi,hold_slack_ns,0.001547
kribi,max_delays_ns,0.74
kribi,period_ns,0.7407
kribi,power_mw,543.286
kribi,setup_slack_ns,0.002595
kribi,synth_cells,18331
kribi,timed_endpoints,18466
kribi,wire_length_um,306827
kribi_engine,bench_cycles,33402
kribi_engine,bench_quiet_slot_cycles,7914
kribi_engine,bench_vectors_per_kcycle,491.2
kribi_engine,cell_area_um2,15124.6
kribi_engine,core_area_um2,30822.1
kribi_engine,die_area_um2,31289.1
kribi_engine,excepted_endpoints,0
kribi_engine,exceptions,2
kribi_engine,hold_slack_ns,0.003326
kribi_engine,period_ns,0.7407
kribi_engine,power_mw,104.429
kribi_engine,setup_slack_ns,0.004561
kribi_engine,synth_cells,89787
kribi_engine,timed_endpoints,70708
kribi_engine,wire_length_um,697606
