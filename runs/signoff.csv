name,figure,value
mattock_cvd,bench_hit_latency_cycles,8
mattock_cvd,bench_random_triangles_per_kilocycle,667
mattock_cvd,bench_triangles_per_kilocycle,667
mattock_cvd,cell_area_um2,10778.7
mattock_cvd,core_area_um2,33508.3
mattock_cvd,die_area_um2,35137.6
mattock_cvd,excepted_endpoints,5436
mattock_cvd,exceptions,14
mattock_cvd,hold_slack_ns,0.011956
mattock_cvd,max_delays_ns,1
mattock_cvd,period_ns,1
mattock_cvd,power_mw,44.7234
mattock_cvd,setup_slack_ns,0.030824
mattock_cvd,standard_cell_power_mw,10.4913
mattock_cvd,synth_cells,56534
mattock_cvd,timed_endpoints,52429
mattock_cvd,wire_length_um,551859
mattock_cvd_1100,bench_hit_latency_cycles,8
mattock_cvd_1100,bench_random_triangles_per_kilocycle,667
mattock_cvd_1100,bench_triangles_per_kilocycle,667
mattock_cvd_1100,cell_area_um2,10667.5
mattock_cvd_1100,core_area_um2,33508.3
mattock_cvd_1100,die_area_um2,35137.6
mattock_cvd_1100,excepted_endpoints,5436
mattock_cvd_1100,exceptions,14
mattock_cvd_1100,hold_slack_ns,0.011269
mattock_cvd_1100,max_delays_ns,0.909
mattock_cvd_1100,period_ns,0.909
mattock_cvd_1100,power_mw,49.2255
mattock_cvd_1100,setup_slack_ns,0.03017
mattock_cvd_1100,standard_cell_power_mw,11.8191
mattock_cvd_1100,synth_cells,55640
mattock_cvd_1100,timed_endpoints,52437
mattock_cvd_1100,wire_length_um,548197
mattock_cvd_l3,bench_hit_latency_cycles,7
mattock_cvd_l3,bench_random_triangles_per_kilocycle,986
mattock_cvd_l3,bench_triangles_per_kilocycle,1000
mattock_cvd_l3,cell_area_um2,12600.4
mattock_cvd_l3,core_area_um2,36615.6
mattock_cvd_l3,die_area_um2,38323.2
mattock_cvd_l3,excepted_endpoints,5668
mattock_cvd_l3,exceptions,14
mattock_cvd_l3,hold_slack_ns,0.010747
mattock_cvd_l3,max_delays_ns,1
mattock_cvd_l3,period_ns,1
mattock_cvd_l3,power_mw,46.4609
mattock_cvd_l3,setup_slack_ns,0.023352
mattock_cvd_l3,synth_cells,67328
mattock_cvd_l3,timed_endpoints,60531
mattock_cvd_l3,wire_length_um,645876
mattock_cvd_metal_rev1,bench_hit_latency_cycles,8
mattock_cvd_metal_rev1,bench_random_triangles_per_kilocycle,667
mattock_cvd_metal_rev1,bench_triangles_per_kilocycle,667
mattock_cvd_metal_rev1,cell_area_um2,10778.7
mattock_cvd_metal_rev1,core_area_um2,33508.3
mattock_cvd_metal_rev1,die_area_um2,35137.6
mattock_cvd_metal_rev1,excepted_endpoints,5438
mattock_cvd_metal_rev1,exceptions,14
mattock_cvd_metal_rev1,hold_slack_ns,0.011956
mattock_cvd_metal_rev1,max_delays_ns,1
mattock_cvd_metal_rev1,period_ns,1
mattock_cvd_metal_rev1,power_mw,44.7234
mattock_cvd_metal_rev1,setup_slack_ns,0.03082
mattock_cvd_metal_rev1,synth_cells,56613
mattock_cvd_metal_rev1,timed_endpoints,52431
mattock_cvd_metal_rev1,wire_length_um,551889
