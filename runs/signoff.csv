name,figure,value
fctx,bench_completion_share_pct,95.35
fctx,bench_intake_rate_pct,99.38
fctx,bench_shuffled_aligned_all_beats_pct,99.88
fctx,bench_shuffled_aligned_intake_pct,99.9
fctx,bench_shuffled_intake_pct,100
fctx,bench_shuffled_mixed_all_beats_pct,98.59
fctx,bench_shuffled_mixed_intake_pct,98.62
fctx,cell_area_um2,14014.6
fctx,core_area_um2,35579.9
fctx,die_area_um2,36450
fctx,excepted_endpoints,2006
fctx,exceptions,28
fctx,hold_slack_ns,0.007947
fctx,max_delays_ns,0.692
fctx,period_ns,0.692
fctx,power_mw,254.809
fctx,setup_slack_ns,0.056496
fctx,synth_cells,91416
fctx,timed_endpoints,119448
fctx,wire_length_um,881481
