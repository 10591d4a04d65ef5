name,figure,value
kano_ed,bench_coefficients_per_cycle,23.74
kano_ed,bench_full_geometry_coefficients_per_cycle,23.61
kano_ed,cell_area_um2,5052.92
kano_ed,core_area_um2,113685
kano_ed,die_area_um2,115186
kano_ed,excepted_endpoints,632
kano_ed,exceptions,22
kano_ed,hold_slack_ns,0.006068
kano_ed,max_delays_ns,0.943
kano_ed,period_ns,0.943
kano_ed,power_mw,231.416
kano_ed,setup_slack_ns,0.016871
kano_ed,synth_cells,18404
kano_ed,timed_endpoints,32215
kano_ed,wire_length_um,406939
kano_lane,bench_coefficients_per_cycle,23.74
kano_lane,bench_full_geometry_coefficients_per_cycle,23.61
kano_lane,cell_area_um2,5011.01
kano_lane,core_area_um2,13600.2
kano_lane,die_area_um2,14108.8
kano_lane,excepted_endpoints,0
kano_lane,exceptions,4
kano_lane,hold_slack_ns,0.00702
kano_lane,period_ns,0.943
kano_lane,power_mw,36.2205
kano_lane,setup_slack_ns,0.009655
kano_lane,synth_cells,29782
kano_lane,timed_endpoints,22232
kano_lane,wire_length_um,180889
