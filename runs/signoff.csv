name,figure,value
kribi,bench_cycles,33480
kribi,bench_quiet_slot_cycles,7908
kribi,bench_vectors_per_kcycle,491.2
kribi,cell_area_um2,3533.27
kribi,core_area_um2,146762
kribi,die_area_um2,147787
kribi,excepted_endpoints,996
kribi,exceptions,14
kribi,hold_slack_ns,0.007838
kribi,max_delays_ns,0.74
kribi,period_ns,0.7407
kribi,power_mw,435.003
kribi,setup_slack_ns,0.005729
kribi,synth_cells,18541
kribi,timed_endpoints,18598
kribi,wire_length_um,293194
kribi_engine,bench_cycles,33480
kribi_engine,bench_quiet_slot_cycles,7908
kribi_engine,bench_vectors_per_kcycle,491.2
kribi_engine,cell_area_um2,15048.6
kribi_engine,core_area_um2,30822.1
kribi_engine,die_area_um2,31289.1
kribi_engine,excepted_endpoints,0
kribi_engine,exceptions,2
kribi_engine,hold_slack_ns,0.012473
kribi_engine,period_ns,0.7407
kribi_engine,power_mw,104.114
kribi_engine,setup_slack_ns,0.004435
kribi_engine,synth_cells,89982
kribi_engine,timed_endpoints,70696
kribi_engine,wire_length_um,703091
