name,figure,value
fctx,bench_completion_share_pct,94.95
fctx,bench_intake_rate_pct,97.83
fctx,bench_shuffled_intake_pct,95.03
fctx,cell_area_um2,13245.8
fctx,core_area_um2,35579.9
fctx,die_area_um2,36450
fctx,excepted_endpoints,1876
fctx,exceptions,28
fctx,hold_slack_ns,0.006711
fctx,max_delays_ns,0.692
fctx,period_ns,0.692
fctx,power_mw,254.287
fctx,setup_slack_ns,0.042507
fctx,synth_cells,86971
fctx,timed_endpoints,114398
fctx,wire_length_um,881811
