name,figure,value
ilmenite_occ,bench_cycles,18139
ilmenite_occ,bench_same_word_rate,1.0579
ilmenite_occ,bench_sustained_rate,3.7782
ilmenite_occ,cell_area_um2,5427.24
ilmenite_occ,core_area_um2,294959
ilmenite_occ,die_area_um2,297512
ilmenite_occ,excepted_endpoints,544
ilmenite_occ,exceptions,17
ilmenite_occ,hold_slack_ns,0.003689
ilmenite_occ,max_delays_ns,11.9259
ilmenite_occ,period_ns,0.9259
ilmenite_occ,power_mw,453.897
ilmenite_occ,setup_slack_ns,0.006888
ilmenite_occ,synth_cells,21568
ilmenite_occ,timed_endpoints,29827
ilmenite_occ,wire_length_um,914340
ilmenite_occ-eco1120,bench_cycles,18139
ilmenite_occ-eco1120,bench_same_word_rate,1.0579
ilmenite_occ-eco1120,bench_sustained_rate,3.7782
ilmenite_occ-eco1120,cell_area_um2,5435.03
ilmenite_occ-eco1120,core_area_um2,294959
ilmenite_occ-eco1120,die_area_um2,297512
ilmenite_occ-eco1120,disturbance,0.00491706
ilmenite_occ-eco1120,excepted_endpoints,544
ilmenite_occ-eco1120,exceptions,17
ilmenite_occ-eco1120,hold_slack_ns,0.001446
ilmenite_occ-eco1120,max_delays_ns,11.8929
ilmenite_occ-eco1120,period_ns,0.8929
ilmenite_occ-eco1120,power_mw,463.896
ilmenite_occ-eco1120,setup_slack_ns,0.002614
ilmenite_occ-eco1120,synth_cells,21568
ilmenite_occ-eco1120,timed_endpoints,29827
ilmenite_occ-eco1120,wire_length_um,914458
occ_bank,bench_cycles,18139
occ_bank,bench_same_word_rate,1.0579
occ_bank,bench_sustained_rate,3.7782
occ_bank,cell_area_um2,2175.66
occ_bank,core_area_um2,24673
occ_bank,die_area_um2,26070.8
occ_bank,excepted_endpoints,0
occ_bank,exceptions,4
occ_bank,hold_slack_ns,0.006189
occ_bank,period_ns,0.9259
occ_bank,power_mw,53.9482
occ_bank,setup_slack_ns,0.00465
occ_bank,synth_cells,9530
occ_bank,timed_endpoints,9962
occ_bank,wire_length_um,338210
occ_bank-eco1120,bench_cycles,18139
occ_bank-eco1120,bench_same_word_rate,1.0579
occ_bank-eco1120,bench_sustained_rate,3.7782
occ_bank-eco1120,cell_area_um2,2176.17
occ_bank-eco1120,core_area_um2,24673
occ_bank-eco1120,die_area_um2,26070.8
occ_bank-eco1120,disturbance,0.000917131
occ_bank-eco1120,excepted_endpoints,0
occ_bank-eco1120,exceptions,4
occ_bank-eco1120,hold_slack_ns,0.006206
occ_bank-eco1120,period_ns,0.8929
occ_bank-eco1120,power_mw,55.1255
occ_bank-eco1120,setup_slack_ns,0.00265
occ_bank-eco1120,synth_cells,9530
occ_bank-eco1120,timed_endpoints,9962
occ_bank-eco1120,wire_length_um,338209
