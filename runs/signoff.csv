name,figure,value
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
