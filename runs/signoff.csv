name,figure,value
occ_bank,bench_cycles,18139
occ_bank,bench_same_word_rate,1.0817
occ_bank,bench_sustained_rate,3.7782
occ_bank,cell_area_um2,2483.28
occ_bank,core_area_um2,25231.5
occ_bank,die_area_um2,26642.1
occ_bank,excepted_endpoints,0
occ_bank,exceptions,4
occ_bank,hold_slack_ns,0.000392
occ_bank,period_ns,0.9259
occ_bank,power_mw,54.0681
occ_bank,setup_slack_ns,0.009336
occ_bank,synth_cells,11271
occ_bank,timed_endpoints,11514
occ_bank,wire_length_um,367239
