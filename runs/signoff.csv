name,figure,value
vaslui,bench_mpixel_per_s,8457.1
vaslui,bench_steady_from_ns,16080
vaslui,bench_steady_to_ns,25161.1
vaslui,cell_area_um2,5084.21
vaslui,core_area_um2,181799
vaslui,die_area_um2,182777
vaslui,excepted_endpoints,1435
vaslui,exceptions,15
vaslui,hold_slack_ns,0.011038
vaslui,max_delays_ns,0.943
vaslui,period_ns,0.943
vaslui,power_mw,173.38
vaslui,setup_slack_ns,0.086467
vaslui,synth_cells,19046
vaslui,timed_endpoints,54401
vaslui,wire_length_um,333571
vaslui_codes,bench_mpixel_per_s,8457.1
vaslui_codes,bench_steady_from_ns,16080
vaslui_codes,bench_steady_to_ns,25161.1
vaslui_codes,cell_area_um2,5084.21
vaslui_codes,core_area_um2,181799
vaslui_codes,die_area_um2,182777
vaslui_codes,excepted_endpoints,1435
vaslui_codes,exceptions,15
vaslui_codes,hold_slack_ns,0.011038
vaslui_codes,max_delays_ns,0.943
vaslui_codes,period_ns,0.943
vaslui_codes,power_mw,173.44
vaslui_codes,setup_slack_ns,0.086467
vaslui_codes,synth_cells,19046
vaslui_codes,timed_endpoints,54401
vaslui_codes,wire_length_um,333571
vaslui_fast,bench_mpixel_per_s,9573.9
vaslui_fast,bench_steady_from_ns,14211
vaslui_fast,bench_steady_to_ns,22232.8
vaslui_fast,cell_area_um2,5072.48
vaslui_fast,core_area_um2,181799
vaslui_fast,die_area_um2,182777
vaslui_fast,excepted_endpoints,1435
vaslui_fast,exceptions,15
vaslui_fast,hold_slack_ns,0.011048
vaslui_fast,max_delays_ns,0.833
vaslui_fast,period_ns,0.833
vaslui_fast,power_mw,201.037
vaslui_fast,setup_slack_ns,0.039897
vaslui_fast,synth_cells,18995
vaslui_fast,timed_endpoints,54401
vaslui_fast,wire_length_um,332299
vaslui_fast_codes,bench_mpixel_per_s,9573.9
vaslui_fast_codes,bench_steady_from_ns,14211
vaslui_fast_codes,bench_steady_to_ns,22232.8
vaslui_fast_codes,cell_area_um2,5072.48
vaslui_fast_codes,core_area_um2,181799
vaslui_fast_codes,die_area_um2,182777
vaslui_fast_codes,excepted_endpoints,1435
vaslui_fast_codes,exceptions,15
vaslui_fast_codes,hold_slack_ns,0.011048
vaslui_fast_codes,max_delays_ns,0.833
vaslui_fast_codes,period_ns,0.833
vaslui_fast_codes,power_mw,201.098
vaslui_fast_codes,setup_slack_ns,0.039897
vaslui_fast_codes,synth_cells,18995
vaslui_fast_codes,timed_endpoints,54401
vaslui_fast_codes,wire_length_um,332299
vaslui_slice,bench_steady_from_ns,2161.83
vaslui_slice,bench_steady_to_ns,13036.5
vaslui_slice,cell_area_um2,3469.47
vaslui_slice,core_area_um2,17012.7
vaslui_slice,die_area_um2,17296.3
vaslui_slice,excepted_endpoints,0
vaslui_slice,exceptions,3
vaslui_slice,hold_slack_ns,0.013109
vaslui_slice,period_ns,0.943
vaslui_slice,power_mw,20.6906
vaslui_slice,setup_slack_ns,0.043215
vaslui_slice,synth_cells,21488
vaslui_slice,timed_endpoints,22708
vaslui_slice,wire_length_um,149939
vaslui_slice_codes,bench_steady_from_ns,2161.83
vaslui_slice_codes,bench_steady_to_ns,13036.5
vaslui_slice_codes,cell_area_um2,3469.47
vaslui_slice_codes,core_area_um2,17012.7
vaslui_slice_codes,die_area_um2,17296.3
vaslui_slice_codes,excepted_endpoints,0
vaslui_slice_codes,exceptions,3
vaslui_slice_codes,hold_slack_ns,0.013109
vaslui_slice_codes,period_ns,0.943
vaslui_slice_codes,power_mw,20.698
vaslui_slice_codes,setup_slack_ns,0.043218
vaslui_slice_codes,synth_cells,21292
vaslui_slice_codes,timed_endpoints,22708
vaslui_slice_codes,wire_length_um,150260
vaslui_slice_fast,bench_steady_from_ns,1909.65
vaslui_slice_fast,bench_steady_to_ns,11515.8
vaslui_slice_fast,cell_area_um2,3481.44
vaslui_slice_fast,core_area_um2,17012.7
vaslui_slice_fast,die_area_um2,17296.3
vaslui_slice_fast,excepted_endpoints,0
vaslui_slice_fast,exceptions,3
vaslui_slice_fast,hold_slack_ns,0.012951
vaslui_slice_fast,period_ns,0.833
vaslui_slice_fast,power_mw,24.0212
vaslui_slice_fast,setup_slack_ns,0.034372
vaslui_slice_fast,synth_cells,22045
vaslui_slice_fast,timed_endpoints,22708
vaslui_slice_fast,wire_length_um,149770
vaslui_slice_fast_codes,bench_steady_from_ns,1909.65
vaslui_slice_fast_codes,bench_steady_to_ns,11515.8
vaslui_slice_fast_codes,cell_area_um2,3481.44
vaslui_slice_fast_codes,core_area_um2,17012.7
vaslui_slice_fast_codes,die_area_um2,17296.3
vaslui_slice_fast_codes,excepted_endpoints,0
vaslui_slice_fast_codes,exceptions,3
vaslui_slice_fast_codes,hold_slack_ns,0.01172
vaslui_slice_fast_codes,period_ns,0.833
vaslui_slice_fast_codes,power_mw,24.0288
vaslui_slice_fast_codes,setup_slack_ns,0.034372
vaslui_slice_fast_codes,synth_cells,21889
vaslui_slice_fast_codes,timed_endpoints,22708
vaslui_slice_fast_codes,wire_length_um,149959
