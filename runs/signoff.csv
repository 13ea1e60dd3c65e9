name,figure,value
atcam,bench_latency_cycles,13
atcam,bench_rehash_cycles,565
atcam,bench_search_rate_pct,100
atcam,cell_area_um2,3249.3
atcam,core_area_um2,174421
atcam,die_area_um2,176958
atcam,excepted_endpoints,384
atcam,exceptions,25
atcam,hold_slack_ns,0.011528
atcam,max_delays_ns,0.709
atcam,period_ns,0.709
atcam,power_mw,914.516
atcam,setup_slack_ns,0.063515
atcam,synth_cells,9215
atcam,timed_endpoints,19899
atcam,wire_length_um,592161
atcam-1500,bench_latency_cycles,13
atcam-1500,bench_rehash_cycles,601
atcam-1500,bench_search_rate_pct,100
atcam-1500,cell_area_um2,3307.3
atcam-1500,core_area_um2,174421
atcam-1500,die_area_um2,176958
atcam-1500,excepted_endpoints,384
atcam-1500,exceptions,25
atcam-1500,hold_slack_ns,0.010702
atcam-1500,max_delays_ns,0.666
atcam-1500,period_ns,0.666
atcam-1500,power_mw,959.859
atcam-1500,setup_slack_ns,0.025587
atcam-1500,synth_cells,9216
atcam-1500,timed_endpoints,19899
atcam-1500,wire_length_um,599128
atcam-eco,bench_latency_cycles,13
atcam-eco,bench_rehash_cycles,565
atcam-eco,bench_search_rate_pct,100
atcam-eco,cell_area_um2,3249.3
atcam-eco,core_area_um2,174421
atcam-eco,die_area_um2,176958
atcam-eco,excepted_endpoints,384
atcam-eco,exceptions,25
atcam-eco,hold_slack_ns,0.011528
atcam-eco,max_delays_ns,0.709
atcam-eco,period_ns,0.709
atcam-eco,power_mw,914.111
atcam-eco,setup_slack_ns,0.063515
atcam-eco,synth_cells,9215
atcam-eco,timed_endpoints,19899
atcam-eco,wire_length_um,592161
atcam-eco-1500,bench_latency_cycles,13
atcam-eco-1500,bench_rehash_cycles,601
atcam-eco-1500,bench_search_rate_pct,100
atcam-eco-1500,cell_area_um2,3307.3
atcam-eco-1500,core_area_um2,174421
atcam-eco-1500,die_area_um2,176958
atcam-eco-1500,excepted_endpoints,384
atcam-eco-1500,exceptions,25
atcam-eco-1500,hold_slack_ns,0.010702
atcam-eco-1500,max_delays_ns,0.666
atcam-eco-1500,period_ns,0.666
atcam-eco-1500,power_mw,959.419
atcam-eco-1500,setup_slack_ns,0.025587
atcam-eco-1500,synth_cells,9216
atcam-eco-1500,timed_endpoints,19899
atcam-eco-1500,wire_length_um,599128
atcam_bank,bench_bank_latency_cycles,8
atcam_bank,cell_area_um2,8843.95
atcam_bank,core_area_um2,22285.1
atcam_bank,die_area_um2,22960
atcam_bank,excepted_endpoints,0
atcam_bank,exceptions,3
atcam_bank,hold_slack_ns,0.007185
atcam_bank,period_ns,0.709
atcam_bank,power_mw,191.719
atcam_bank,setup_slack_ns,0.026224
atcam_bank,synth_cells,38489
atcam_bank,timed_endpoints,61009
atcam_bank,wire_length_um,467882
atcam_bank-1500,bench_bank_latency_cycles,8
atcam_bank-1500,cell_area_um2,8984.66
atcam_bank-1500,core_area_um2,22285.1
atcam_bank-1500,die_area_um2,22960
atcam_bank-1500,excepted_endpoints,0
atcam_bank-1500,exceptions,3
atcam_bank-1500,hold_slack_ns,0.005917
atcam_bank-1500,period_ns,0.666
atcam_bank-1500,power_mw,201.667
atcam_bank-1500,setup_slack_ns,0.018603
atcam_bank-1500,synth_cells,38515
atcam_bank-1500,timed_endpoints,61009
atcam_bank-1500,wire_length_um,465771
atcam_bank-eco,bench_bank_latency_cycles,8
atcam_bank-eco,cell_area_um2,8847
atcam_bank-eco,cells_added_or_resized,140
atcam_bank-eco,core_area_um2,22285.1
atcam_bank-eco,die_area_um2,22960
atcam_bank-eco,excepted_endpoints,0
atcam_bank-eco,exceptions,3
atcam_bank-eco,hold_slack_ns,0.007163
atcam_bank-eco,period_ns,0.709
atcam_bank-eco,power_mw,191.621
atcam_bank-eco,setup_slack_ns,0.026206
atcam_bank-eco,synth_cells,38538
atcam_bank-eco,timed_endpoints,61013
atcam_bank-eco,wire_length_um,468930
atcam_bank-eco-1500,bench_bank_latency_cycles,8
atcam_bank-eco-1500,cell_area_um2,8987.84
atcam_bank-eco-1500,cells_added_or_resized,194
atcam_bank-eco-1500,core_area_um2,22285.1
atcam_bank-eco-1500,die_area_um2,22960
atcam_bank-eco-1500,excepted_endpoints,0
atcam_bank-eco-1500,exceptions,3
atcam_bank-eco-1500,hold_slack_ns,0.005545
atcam_bank-eco-1500,period_ns,0.666
atcam_bank-eco-1500,power_mw,201.557
atcam_bank-eco-1500,setup_slack_ns,0.018922
atcam_bank-eco-1500,synth_cells,38567
atcam_bank-eco-1500,timed_endpoints,61013
atcam_bank-eco-1500,wire_length_um,466110
atcam_rstore,bench_latency_cycles,13
atcam_rstore,bench_rehash_cycles,565
atcam_rstore,bench_search_rate_pct,100
atcam_rstore,cell_area_um2,1025.83
atcam_rstore,core_area_um2,38523.2
atcam_rstore,die_area_um2,39440
atcam_rstore,excepted_endpoints,0
atcam_rstore,exceptions,3
atcam_rstore,hold_slack_ns,0.009141
atcam_rstore,period_ns,0.709
atcam_rstore,power_mw,136.152
atcam_rstore,setup_slack_ns,0.047808
atcam_rstore,synth_cells,4123
atcam_rstore,timed_endpoints,9807
atcam_rstore,wire_length_um,425331
atcam_rstore-1500,bench_latency_cycles,13
atcam_rstore-1500,bench_rehash_cycles,601
atcam_rstore-1500,bench_search_rate_pct,100
atcam_rstore-1500,cell_area_um2,1048.93
atcam_rstore-1500,core_area_um2,38523.2
atcam_rstore-1500,die_area_um2,39440
atcam_rstore-1500,excepted_endpoints,0
atcam_rstore-1500,exceptions,3
atcam_rstore-1500,hold_slack_ns,0.009889
atcam_rstore-1500,period_ns,0.666
atcam_rstore-1500,power_mw,140.422
atcam_rstore-1500,setup_slack_ns,0.015729
atcam_rstore-1500,synth_cells,4124
atcam_rstore-1500,timed_endpoints,9807
atcam_rstore-1500,wire_length_um,431839
