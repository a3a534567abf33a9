name,figure,value
atu_bank,bench_cycles,5930
atu_bank,bench_hit_latency_cycles,9
atu_bank,bench_translations_per_kcycle,4000
atu_bank,bench_walk_start_cycles,15
atu_bank,cell_area_um2,4525.24
atu_bank,core_area_um2,14691
atu_bank,die_area_um2,15223.9
atu_bank,excepted_endpoints,0
atu_bank,exceptions,2
atu_bank,hold_slack_ns,0.001939
atu_bank,period_ns,0.909
atu_bank,power_mw,47.4035
atu_bank,setup_slack_ns,0.017133
atu_bank,synth_cells,23246
atu_bank,timed_endpoints,24294
atu_bank,wire_length_um,263861
atu_bank-narrow,bench_cycles,5930
atu_bank-narrow,bench_hit_latency_cycles,9
atu_bank-narrow,bench_translations_per_kcycle,4000
atu_bank-narrow,bench_walk_start_cycles,15
atu_bank-narrow,cell_area_um2,4536.41
atu_bank-narrow,core_area_um2,13974.4
atu_bank-narrow,die_area_um2,14496
atu_bank-narrow,excepted_endpoints,0
atu_bank-narrow,exceptions,2
atu_bank-narrow,hold_slack_ns,0.005395
atu_bank-narrow,period_ns,0.909
atu_bank-narrow,power_mw,47.3538
atu_bank-narrow,setup_slack_ns,0.011426
atu_bank-narrow,synth_cells,23246
atu_bank-narrow,timed_endpoints,24294
atu_bank-narrow,wire_length_um,282539
atu_top,bench_cycles,5930
atu_top,bench_hit_latency_cycles,9
atu_top,bench_translations_per_kcycle,4000
atu_top,bench_walk_start_cycles,15
atu_top,cell_area_um2,10880.6
atu_top,core_area_um2,198221
atu_top,die_area_um2,200249
atu_top,excepted_endpoints,10
atu_top,exceptions,10
atu_top,hold_slack_ns,-0.060122
atu_top,max_delays_ns,0.85
atu_top,period_ns,0.909
atu_top,power_mw,424.959
atu_top,setup_slack_ns,-0.198401
atu_top,synth_cells,52715
atu_top,timed_endpoints,50445
atu_top,wire_length_um,1.65071e+06
atu_top-narrow,bench_cycles,5888
atu_top-narrow,bench_hit_latency_cycles,9
atu_top-narrow,bench_translations_per_kcycle,4000
