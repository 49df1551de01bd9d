name,figure,value
pdcp_engine,aes_cycles_per_block_at_16_sboxes,22
pdcp_engine,bench_aes_cycles_per_block,22
pdcp_engine,bench_eea1_cycles_per_word,1
pdcp_engine,bench_eea1_cycles_per_word_at_400ns,2.05
pdcp_engine,bench_eia1_cycles_per_block,4
pdcp_engine,bench_sboxes_per_round,16
pdcp_engine,cell_area_um2,17392
pdcp_engine,core_area_um2,115488
pdcp_engine,die_area_um2,117051
pdcp_engine,excepted_endpoints,6392
pdcp_engine,exceptions,16
pdcp_engine,hold_slack_ns,0.007033
pdcp_engine,max_delays_ns,5.943
pdcp_engine,period_ns,0.943
pdcp_engine,power_mw,204.666
pdcp_engine,setup_slack_ns,0.006243
pdcp_engine,synth_cells,96272
pdcp_engine,timed_endpoints,109624
pdcp_engine,wire_length_um,1.14532e+06
pdcp_lane,bench_aes_cycles_per_block,22
pdcp_lane,bench_eea1_cycles_per_word,1
pdcp_lane,bench_eea1_cycles_per_word_at_400ns,2.05
pdcp_lane,bench_eia1_cycles_per_block,4
pdcp_lane,bench_sboxes_per_round,16
pdcp_lane,cell_area_um2,6126.73
pdcp_lane,core_area_um2,16438.8
pdcp_lane,die_area_um2,17020.1
pdcp_lane,excepted_endpoints,0
pdcp_lane,exceptions,2
pdcp_lane,hold_slack_ns,0.010002
pdcp_lane,period_ns,0.943
pdcp_lane,power_mw,37.6657
pdcp_lane,setup_slack_ns,0.005052
pdcp_lane,synth_cells,38125
pdcp_lane,timed_endpoints,25584
pdcp_lane,wire_length_um,329323
