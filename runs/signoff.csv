name,figure,value
dpu,bench_downscale_input_per_kcycle,1012.4
dpu,bench_mixed_pixels_per_kcycle,687.8
dpu,bench_pixels_per_kcycle,1000
dpu,bench_upscale_pixels_per_kcycle,1000
dpu,cell_area_um2,15750.8
dpu,core_area_um2,36748.9
dpu,die_area_um2,38423.8
dpu,excepted_endpoints,9494
dpu,exceptions,105
dpu,hold_slack_ns,0.007973
dpu,max_delays_ns,13.9167
dpu,period_ns,1
dpu,power_mw,101.148
dpu,setup_slack_ns,0.014162
dpu,synth_cells,121780
dpu,timed_endpoints,68634
dpu,wire_length_um,603263
dpu_eco,bench_downscale_input_per_kcycle,998.4
dpu_eco,bench_mixed_pixels_per_kcycle,670.5
dpu_eco,bench_pixels_per_kcycle,1000
dpu_eco,bench_upscale_pixels_per_kcycle,999.9
dpu_eco,cell_area_um2,13621.2
dpu_eco,core_area_um2,36748.9
dpu_eco,die_area_um2,38423.8
dpu_eco,excepted_endpoints,9494
dpu_eco,exceptions,105
dpu_eco,hold_slack_ns,0.006739
dpu_eco,max_delays_ns,13.9167
dpu_eco,period_ns,1
dpu_eco,power_mw,97.6622
dpu_eco,setup_slack_ns,0.013357
dpu_eco,synth_cells,106007
dpu_eco,timed_endpoints,59922
dpu_eco,wire_length_um,511780
