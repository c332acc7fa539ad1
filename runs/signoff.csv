name,figure,value
dpu,bench_downscale_input_per_kcycle,998.4
dpu,bench_mixed_pixels_per_kcycle,670.5
dpu,bench_pixels_per_kcycle,1000
dpu,bench_upscale_pixels_per_kcycle,999.9
dpu,cell_area_um2,13618.5
dpu,core_area_um2,36748.9
dpu,die_area_um2,38423.8
dpu,excepted_endpoints,9440
dpu,exceptions,99
dpu,hold_slack_ns,0.006742
dpu,max_delays_ns,13.9167
dpu,period_ns,1
dpu,power_mw,97.6523
dpu,setup_slack_ns,0.013363
dpu,synth_cells,105997
dpu,timed_endpoints,59891
dpu,wire_length_um,511498
