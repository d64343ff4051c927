name,figure,value
fctx,bench_completion_share_pct,95.35
fctx,bench_intake_rate_pct,99.38
fctx,bench_shuffled_aligned_all_beats_pct,99.88
fctx,bench_shuffled_aligned_intake_pct,99.9
fctx,bench_shuffled_intake_pct,100
fctx,bench_shuffled_mixed_all_beats_pct,98.59
fctx,bench_shuffled_mixed_intake_pct,98.62
fctx,cell_area_um2,14044.2
fctx,core_area_um2,35579.9
fctx,die_area_um2,36450
fctx,excepted_endpoints,1954
fctx,exceptions,28
fctx,hold_slack_ns,0.008181
fctx,max_delays_ns,0.692
fctx,period_ns,0.692
fctx,power_mw,254.958
fctx,setup_slack_ns,0.050274
fctx,synth_cells,91484
fctx,timed_endpoints,119408
fctx,wire_length_um,923417
