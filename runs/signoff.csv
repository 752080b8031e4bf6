name,figure,value
mattock_cvd,bench_hit_latency_cycles,8
mattock_cvd,bench_random_triangles_per_kilocycle,667
mattock_cvd,bench_triangles_per_kilocycle,667
mattock_cvd,cell_area_um2,10556.8
mattock_cvd,core_area_um2,33508.3
mattock_cvd,die_area_um2,35137.6
mattock_cvd,excepted_endpoints,5314
mattock_cvd,exceptions,14
mattock_cvd,hold_slack_ns,0.010243
mattock_cvd,max_delays_ns,1
mattock_cvd,period_ns,1
mattock_cvd,power_mw,68.9488
mattock_cvd,setup_slack_ns,0.026372
mattock_cvd,synth_cells,58582
mattock_cvd,timed_endpoints,52558
mattock_cvd,wire_length_um,555564
