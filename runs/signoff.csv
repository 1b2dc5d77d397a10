name,figure,value
rpe_part,bench_cycles,35934
rpe_part,bench_idle_end_ns,29292.4
rpe_part,bench_idle_start_ns,12458.4
rpe_part,bench_load_end_ns,10653
rpe_part,bench_load_start_ns,2045.8
rpe_part,bench_view_pixels_per_cycle,3.9935
rpe_part,cell_area_um2,2925.81
rpe_part,core_area_um2,15116.5
rpe_part,die_area_um2,16310.9
rpe_part,excepted_endpoints,0
rpe_part,exceptions,4
rpe_part,hold_slack_ns,0.008973
rpe_part,period_ns,0.8417
rpe_part,power_mw,27.4482
rpe_part,setup_slack_ns,0.108209
rpe_part,synth_cells,15574
rpe_part,timed_endpoints,16408
rpe_part,wire_length_um,143789
rpe_part_1300,bench_cycles,35934
rpe_part_1300,bench_idle_end_ns,29292.4
rpe_part_1300,bench_idle_start_ns,12458.4
rpe_part_1300,bench_load_end_ns,10653
rpe_part_1300,bench_load_start_ns,2045.8
rpe_part_1300,bench_view_pixels_per_cycle,3.9935
rpe_part_1300,cell_area_um2,2925.81
rpe_part_1300,core_area_um2,15116.5
rpe_part_1300,die_area_um2,16310.9
rpe_part_1300,excepted_endpoints,0
rpe_part_1300,exceptions,4
rpe_part_1300,hold_slack_ns,0.008973
rpe_part_1300,period_ns,0.7692
rpe_part_1300,setup_slack_ns,0.079209
rpe_part_1300,synth_cells,15574
rpe_part_1300,timed_endpoints,16408
rpe_part_1300,wire_length_um,143789
rpe_top,bench_cycles,35934
rpe_top,bench_idle_end_ns,29292.4
rpe_top,bench_idle_start_ns,12458.4
rpe_top,bench_load_end_ns,10653
rpe_top,bench_load_start_ns,2045.8
rpe_top,bench_view_pixels_per_cycle,3.9935
rpe_top,cell_area_um2,3619.34
rpe_top,core_area_um2,76212.1
rpe_top,die_area_um2,79009.1
rpe_top,excepted_endpoints,726
rpe_top,exceptions,16
rpe_top,hold_slack_ns,0.006161
rpe_top,max_delays_ns,0.8417
rpe_top,period_ns,0.8417
rpe_top,power_mw,113.954
rpe_top,setup_slack_ns,0.119109
rpe_top,synth_cells,13643
rpe_top,timed_endpoints,27493
rpe_top,wire_length_um,199745
rpe_top_1300,bench_cycles,35934
rpe_top_1300,bench_idle_end_ns,29292.4
rpe_top_1300,bench_idle_start_ns,12458.4
rpe_top_1300,bench_load_end_ns,10653
rpe_top_1300,bench_load_start_ns,2045.8
rpe_top_1300,bench_view_pixels_per_cycle,3.9935
rpe_top_1300,cell_area_um2,3619.34
rpe_top_1300,core_area_um2,76212.1
rpe_top_1300,die_area_um2,79009.1
rpe_top_1300,excepted_endpoints,726
rpe_top_1300,exceptions,16
rpe_top_1300,hold_slack_ns,0.006161
rpe_top_1300,max_delays_ns,0.7692
rpe_top_1300,period_ns,0.7692
rpe_top_1300,setup_slack_ns,0.046609
rpe_top_1300,synth_cells,13643
rpe_top_1300,timed_endpoints,27493
rpe_top_1300,wire_length_um,199745
