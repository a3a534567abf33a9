name,figure,value
atu_bank,bench_cycles,5750
atu_bank,bench_hit_latency_cycles,8
atu_bank,bench_translations_per_kcycle,4000
atu_bank,cell_area_um2,4308.1
atu_bank,core_area_um2,14691
atu_bank,die_area_um2,15223.9
atu_bank,excepted_endpoints,0
atu_bank,exceptions,2
atu_bank,hold_slack_ns,0.004884
atu_bank,period_ns,0.909
atu_bank,power_mw,47.5199
atu_bank,setup_slack_ns,0.009209
atu_bank,synth_cells,21988
atu_bank,timed_endpoints,24294
atu_bank,wire_length_um,259044
