name,figure,value
rdr_head,bench_c1_interval,55
rdr_head,bench_c2_cycles,9
rdr_head,bench_commit_cycles,4
rdr_head,bench_frames_per_ms,13.93
rdr_head,bench_slot_cycles,910
rdr_head,cell_area_um2,399892
rdr_head,core_area_um2,810355
rdr_head,die_area_um2,832287
rdr_head,excepted_endpoints,4280
rdr_head,exceptions,16
rdr_head,hold_slack_ns,0.022967
rdr_head,max_delays_ns,17.674
rdr_head,period_ns,16.948
rdr_head,power_mw,9.38345
rdr_head,setup_slack_ns,0.366977
rdr_head,synth_cells,22268
rdr_head,timed_endpoints,23958
rdr_head,wire_length_um,1.05519e+06
rdr_top,bench_c1_interval,55
rdr_top,bench_c2_cycles,9
rdr_top,bench_commit_cycles,4
rdr_top,bench_frames_per_ms,13.93
rdr_top,bench_slot_cycles,910
rdr_top,cell_area_um2,1.30414e+06
rdr_top,core_area_um2,7.72981e+06
rdr_top,die_area_um2,7.85998e+06
rdr_top,excepted_endpoints,512
rdr_top,exceptions,23
rdr_top,hold_slack_ns,0.029818
rdr_top,max_delays_ns,20.974
rdr_top,period_ns,8.474
rdr_top,power_mw,104.989
rdr_top,setup_slack_ns,-0.493465
rdr_top,synth_cells,99249
rdr_top,timed_endpoints,82467
rdr_top,wire_length_um,7.36248e+06
