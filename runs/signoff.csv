name,figure,value
rbb_slice,cell_area_um2,3582.83
rbb_slice,core_area_um2,14029.5
rbb_slice,die_area_um2,14210.5
rbb_slice,excepted_endpoints,0
rbb_slice,exceptions,4
rbb_slice,hold_slack_ns,0.003588
rbb_slice,period_ns,1
rbb_slice,power_mw,45.9418
rbb_slice,setup_slack_ns,0.048928
rbb_slice,synth_cells,23810
rbb_slice,timed_endpoints,18920
rbb_slice,wire_length_um,164674
rbb_top,bench_heaviest_slice,525
rbb_top,bench_heavy_queries_per_cycle,4.891
rbb_top,bench_heavy_slice,700
rbb_top,bench_heavy_tile_cycles,25925
rbb_top,bench_hit_rate,0.482
rbb_top,bench_queries_per_cycle,7.241
rbb_top,bench_tile_cycles,18873
rbb_top,cell_area_um2,10640.7
rbb_top,core_area_um2,147946
rbb_top,die_area_um2,149613
rbb_top,excepted_endpoints,422
rbb_top,exceptions,10
rbb_top,hold_slack_ns,0.001234
rbb_top,max_delays_ns,1
rbb_top,period_ns,1
rbb_top,power_mw,380.963
rbb_top,setup_slack_ns,0.003062
rbb_top,synth_cells,43165
rbb_top,timed_endpoints,71144
rbb_top,wire_length_um,662145
rbb_top_irq,bench_heaviest_slice,525
rbb_top_irq,bench_heavy_queries_per_cycle,4.891
rbb_top_irq,bench_heavy_slice,700
rbb_top_irq,bench_heavy_tile_cycles,25925
rbb_top_irq,bench_hit_rate,0.482
rbb_top_irq,bench_queries_per_cycle,7.241
rbb_top_irq,bench_tile_cycles,18873
rbb_top_irq,cell_area_um2,10672.7
rbb_top_irq,core_area_um2,147946
rbb_top_irq,die_area_um2,149613
rbb_top_irq,excepted_endpoints,422
rbb_top_irq,exceptions,10
rbb_top_irq,hold_slack_ns,0.001234
rbb_top_irq,max_delays_ns,1
rbb_top_irq,period_ns,1
rbb_top_irq,power_mw,380.97
rbb_top_irq,setup_slack_ns,0.002745
rbb_top_irq,synth_cells,43557
rbb_top_irq,timed_endpoints,71330
rbb_top_irq,wire_length_um,665887
