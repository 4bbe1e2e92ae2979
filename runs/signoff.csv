name,figure,value
miastko_ilb,bench_beat_per_kcycle,1000
miastko_ilb,bench_cycles,8810
miastko_ilb,bench_idle_end_ns,10921
miastko_ilb,bench_idle_start_ns,921
miastko_ilb,bench_load_end_ns,10071
miastko_ilb,bench_load_start_ns,354
miastko_ilb,bench_req_per_kcycle,1000
miastko_ilb,cell_area_um2,11298.3
miastko_ilb,core_area_um2,24615.3
miastko_ilb,die_area_um2,25316.6
miastko_ilb,excepted_endpoints,1332
miastko_ilb,exceptions,18
miastko_ilb,hold_slack_ns,0.010405
miastko_ilb,max_delays_ns,2.17647
miastko_ilb,period_ns,1.17647
miastko_ilb,power_mw,60.5816
miastko_ilb,setup_slack_ns,0.095485
miastko_ilb,synth_cells,46448
miastko_ilb,timed_endpoints,77910
miastko_ilb,wire_length_um,505851
miastko_ilb_950,bench_beat_per_kcycle,1000
miastko_ilb_950,bench_cycles,8869
miastko_ilb_950,bench_idle_end_ns,10921
miastko_ilb_950,bench_idle_start_ns,921
miastko_ilb_950,bench_load_end_ns,9049
miastko_ilb_950,bench_load_start_ns,351
miastko_ilb_950,bench_req_per_kcycle,1000
miastko_ilb_950,cell_area_um2,11298.3
miastko_ilb_950,core_area_um2,24615.3
miastko_ilb_950,die_area_um2,25316.6
miastko_ilb_950,excepted_endpoints,1332
miastko_ilb_950,exceptions,18
miastko_ilb_950,hold_slack_ns,0.010405
miastko_ilb_950,max_delays_ns,2.05263
miastko_ilb_950,period_ns,1.05263
miastko_ilb_950,power_mw,65.9436
miastko_ilb_950,setup_slack_ns,0.092424
miastko_ilb_950,synth_cells,46448
miastko_ilb_950,timed_endpoints,77910
miastko_ilb_950,wire_length_um,505851
miastko_ilb_clear,bench_beat_per_kcycle,1000
miastko_ilb_clear,bench_cycles,8810
miastko_ilb_clear,bench_idle_end_ns,10921
miastko_ilb_clear,bench_idle_start_ns,921
miastko_ilb_clear,bench_load_end_ns,10071
miastko_ilb_clear,bench_load_start_ns,354
miastko_ilb_clear,bench_req_per_kcycle,1000
miastko_ilb_clear,cell_area_um2,11607.7
miastko_ilb_clear,core_area_um2,24615.3
miastko_ilb_clear,die_area_um2,25316.6
miastko_ilb_clear,excepted_endpoints,1322
miastko_ilb_clear,exceptions,18
miastko_ilb_clear,hold_slack_ns,0.002233
miastko_ilb_clear,max_delays_ns,2.17647
miastko_ilb_clear,period_ns,1.17647
miastko_ilb_clear,power_mw,65.1281
miastko_ilb_clear,setup_slack_ns,0.059249
miastko_ilb_clear,synth_cells,48837
miastko_ilb_clear,timed_endpoints,82482
miastko_ilb_clear,wire_length_um,554169
miastko_ilb_eco,bench_beat_per_kcycle,1000
miastko_ilb_eco,bench_cycles,8810
miastko_ilb_eco,bench_idle_end_ns,10921
miastko_ilb_eco,bench_idle_start_ns,921
miastko_ilb_eco,bench_load_end_ns,10071
miastko_ilb_eco,bench_load_start_ns,354
miastko_ilb_eco,bench_req_per_kcycle,1000
miastko_ilb_eco,cell_area_um2,11598.6
miastko_ilb_eco,core_area_um2,24615.3
miastko_ilb_eco,die_area_um2,25316.6
miastko_ilb_eco,excepted_endpoints,1314
miastko_ilb_eco,exceptions,16
miastko_ilb_eco,hold_slack_ns,0.00338
miastko_ilb_eco,max_delays_ns,2.17647
miastko_ilb_eco,period_ns,1.17647
miastko_ilb_eco,power_mw,65.1077
miastko_ilb_eco,setup_slack_ns,0.059405
miastko_ilb_eco,synth_cells,48363
miastko_ilb_eco,timed_endpoints,82418
miastko_ilb_eco,wire_length_um,553348
