name,figure,value
cdeq_engine,bench_block_cycles,2844
cdeq_engine,bench_butterflies,4
cdeq_engine,bench_traffic_end_ns,51309
cdeq_engine,bench_traffic_start_ns,30094
cdeq_engine,block_interval_excess_cycles,-912
cdeq_engine,cell_area_um2,7421.64
cdeq_engine,core_area_um2,26211.3
cdeq_engine,die_area_um2,28226.9
cdeq_engine,excepted_endpoints,0
cdeq_engine,exceptions,1
cdeq_engine,hold_slack_ns,0.006273
cdeq_engine,period_ns,0.914
cdeq_engine,power_mw,81.9102
cdeq_engine,setup_slack_ns,0.03082
cdeq_engine,synth_cells,49048
cdeq_engine,timed_endpoints,36016
cdeq_engine,wire_length_um,408388
