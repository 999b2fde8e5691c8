name,figure,value
hist_part,bench_correct_cycles,1061
hist_part,bench_cycles,18592
hist_part,bench_hits_per_cycle,16
hist_part,bench_part_hits_per_cycle,4
hist_part,bench_workload_end_ns,130392
hist_part,bench_workload_start_ns,5169.8
hist_part,cell_area_um2,328936
hist_part,core_area_um2,1.28446e+06
hist_part,die_area_um2,1.29393e+06
hist_part,excepted_endpoints,712
hist_part,exceptions,6
hist_part,hold_slack_ns,0.077197
hist_part,max_delays_ns,58.695
hist_part,period_ns,8.695
hist_part,power_mw,29.1978
hist_part,setup_slack_ns,0.98023
hist_part,synth_cells,15442
hist_part,timed_endpoints,13400
hist_part,wire_length_um,801937
hist_part_125,bench_correct_cycles,1061
hist_part_125,bench_cycles,18672
hist_part_125,bench_hits_per_cycle,16
hist_part_125,bench_part_hits_per_cycle,4
hist_part_125,bench_workload_end_ns,119988
hist_part_125,bench_workload_start_ns,4788
hist_part_125,cell_area_um2,328936
hist_part_125,core_area_um2,1.28446e+06
hist_part_125,die_area_um2,1.29393e+06
hist_part_125,excepted_endpoints,712
hist_part_125,exceptions,6
hist_part_125,hold_slack_ns,0.077197
hist_part_125,max_delays_ns,58
hist_part_125,period_ns,8
hist_part_125,power_mw,31.7235
hist_part_125,setup_slack_ns,0.285231
hist_part_125,synth_cells,15442
hist_part_125,timed_endpoints,13400
hist_part_125,wire_length_um,801937
hist_part_lp,bench_correct_cycles,1061
hist_part_lp,bench_cycles,18672
hist_part_lp,bench_hits_per_cycle,16
hist_part_lp,bench_part_hits_per_cycle,4
hist_part_lp,bench_workload_end_ns,119988
hist_part_lp,bench_workload_start_ns,4788
hist_part_lp,cell_area_um2,336800
hist_part_lp,core_area_um2,1.28446e+06
hist_part_lp,die_area_um2,1.29393e+06
hist_part_lp,excepted_endpoints,712
hist_part_lp,exceptions,6
hist_part_lp,hold_slack_ns,0.081106
hist_part_lp,max_delays_ns,58
hist_part_lp,period_ns,8
hist_part_lp,power_mw,22.1048
hist_part_lp,setup_slack_ns,0.632453
hist_part_lp,synth_cells,15789
hist_part_lp,timed_endpoints,13660
hist_part_lp,wire_length_um,872064
hist_part_lr,bench_correct_cycles,2085
hist_part_lr,bench_cycles,36261
hist_part_lr,bench_hits_per_cycle,16
hist_part_lr,bench_part_hits_per_cycle,4
hist_part_lr,bench_workload_end_ns,258676
hist_part_lr,bench_workload_start_ns,9622.1
hist_part_lr,cell_area_um2,343814
hist_part_lr,core_area_um2,1.82532e+06
hist_part_lr,die_area_um2,1.83661e+06
hist_part_lr,excepted_endpoints,724
hist_part_lr,exceptions,6
hist_part_lr,hold_slack_ns,0.067752
hist_part_lr,max_delays_ns,58.695
hist_part_lr,period_ns,8.695
hist_part_lr,power_mw,25.7613
hist_part_lr,setup_slack_ns,0.464177
hist_part_lr,synth_cells,15763
hist_part_lr,timed_endpoints,13872
hist_part_lr,wire_length_um,912435
hist_part_lr_eco3,bench_correct_cycles,2085
hist_part_lr_eco3,bench_cycles,36261
hist_part_lr_eco3,bench_hits_per_cycle,16
hist_part_lr_eco3,bench_part_hits_per_cycle,4
hist_part_lr_eco3,bench_workload_end_ns,258676
hist_part_lr_eco3,bench_workload_start_ns,9622.1
hist_part_lr_eco3,cell_area_um2,343814
hist_part_lr_eco3,core_area_um2,1.82532e+06
hist_part_lr_eco3,die_area_um2,1.83661e+06
hist_part_lr_eco3,excepted_endpoints,724
hist_part_lr_eco3,exceptions,6
hist_part_lr_eco3,hold_slack_ns,0.067754
hist_part_lr_eco3,max_delays_ns,58.695
hist_part_lr_eco3,period_ns,8.695
hist_part_lr_eco3,power_mw,25.7615
hist_part_lr_eco3,setup_slack_ns,0.464177
hist_part_lr_eco3,synth_cells,15772
hist_part_lr_eco3,timed_endpoints,13872
hist_part_lr_eco3,wire_length_um,913019
hist_top,bench_correct_cycles,1061
hist_top,bench_cycles,18592
hist_top,bench_hits_per_cycle,16
hist_top,bench_part_hits_per_cycle,4
hist_top,bench_workload_end_ns,130392
hist_top,bench_workload_start_ns,5169.8
hist_top,cell_area_um2,233746
hist_top,core_area_um2,5.91979e+06
hist_top,die_area_um2,5.95511e+06
hist_top,excepted_endpoints,5200
hist_top,exceptions,9
hist_top,hold_slack_ns,0.040315
hist_top,max_delays_ns,58.695
hist_top,period_ns,8.695
hist_top,power_mw,125.349
hist_top,setup_slack_ns,0.088137
hist_top,synth_cells,7978
hist_top,timed_endpoints,13990
hist_top,wire_length_um,1.0825e+06
hist_top_125,bench_correct_cycles,1061
hist_top_125,bench_cycles,18672
hist_top_125,bench_hits_per_cycle,16
hist_top_125,bench_part_hits_per_cycle,4
hist_top_125,bench_workload_end_ns,119988
hist_top_125,bench_workload_start_ns,4788
hist_top_125,cell_area_um2,238523
hist_top_125,core_area_um2,5.91979e+06
hist_top_125,die_area_um2,5.95511e+06
hist_top_125,excepted_endpoints,5202
hist_top_125,exceptions,9
hist_top_125,hold_slack_ns,0.04563
hist_top_125,max_delays_ns,58
hist_top_125,period_ns,8
hist_top_125,power_mw,136.207
hist_top_125,setup_slack_ns,0.795612
hist_top_125,synth_cells,7936
hist_top_125,timed_endpoints,13996
hist_top_125,wire_length_um,1.0821e+06
hist_top_eco1,bench_correct_cycles,1061
hist_top_eco1,bench_cycles,18592
hist_top_eco1,bench_hits_per_cycle,16
hist_top_eco1,bench_part_hits_per_cycle,4
hist_top_eco1,bench_workload_end_ns,130392
hist_top_eco1,bench_workload_start_ns,5169.8
hist_top_eco1,cell_area_um2,234021
hist_top_eco1,core_area_um2,5.91979e+06
hist_top_eco1,die_area_um2,5.95511e+06
hist_top_eco1,excepted_endpoints,5202
hist_top_eco1,exceptions,9
hist_top_eco1,hold_slack_ns,0.040315
hist_top_eco1,max_delays_ns,58.695
hist_top_eco1,period_ns,8.695
hist_top_eco1,power_mw,125.351
hist_top_eco1,setup_slack_ns,0.088565
hist_top_eco1,synth_cells,7950
hist_top_eco1,timed_endpoints,13996
hist_top_eco1,wire_length_um,1.08319e+06
hist_top_eco2,bench_correct_cycles,1061
hist_top_eco2,bench_cycles,18592
hist_top_eco2,bench_hits_per_cycle,16
hist_top_eco2,bench_part_hits_per_cycle,4
hist_top_eco2,bench_workload_end_ns,130392
hist_top_eco2,bench_workload_start_ns,5169.8
hist_top_eco2,cell_area_um2,234030
hist_top_eco2,core_area_um2,5.91979e+06
hist_top_eco2,die_area_um2,5.95511e+06
hist_top_eco2,excepted_endpoints,5202
hist_top_eco2,exceptions,9
hist_top_eco2,hold_slack_ns,0.040315
hist_top_eco2,max_delays_ns,58.695
hist_top_eco2,period_ns,8.695
hist_top_eco2,power_mw,125.351
hist_top_eco2,setup_slack_ns,0.089371
hist_top_eco2,synth_cells,7955
hist_top_eco2,timed_endpoints,13996
hist_top_eco2,wire_length_um,1.08319e+06
hist_top_eco4,bench_correct_cycles,1061
hist_top_eco4,bench_cycles,18592
hist_top_eco4,bench_hits_per_cycle,16
hist_top_eco4,bench_part_hits_per_cycle,4
hist_top_eco4,bench_workload_end_ns,130392
hist_top_eco4,bench_workload_start_ns,5169.8
hist_top_eco4,cell_area_um2,234054
hist_top_eco4,core_area_um2,5.91979e+06
hist_top_eco4,die_area_um2,5.95511e+06
hist_top_eco4,excepted_endpoints,5202
hist_top_eco4,exceptions,9
hist_top_eco4,hold_slack_ns,0.040315
hist_top_eco4,max_delays_ns,58.695
hist_top_eco4,period_ns,8.695
hist_top_eco4,power_mw,125.352
hist_top_eco4,setup_slack_ns,0.089664
hist_top_eco4,synth_cells,7983
hist_top_eco4,timed_endpoints,13996
hist_top_eco4,wire_length_um,1.08339e+06
hist_top_lp,bench_correct_cycles,1061
hist_top_lp,bench_cycles,18672
hist_top_lp,bench_hits_per_cycle,16
hist_top_lp,bench_part_hits_per_cycle,4
hist_top_lp,bench_workload_end_ns,119988
hist_top_lp,bench_workload_start_ns,4788
hist_top_lp,cell_area_um2,239183
hist_top_lp,core_area_um2,5.91979e+06
hist_top_lp,die_area_um2,5.95511e+06
hist_top_lp,excepted_endpoints,5206
hist_top_lp,exceptions,9
hist_top_lp,hold_slack_ns,0.066184
hist_top_lp,max_delays_ns,58
hist_top_lp,period_ns,8
hist_top_lp,power_mw,91.6961
hist_top_lp,setup_slack_ns,0.67136
hist_top_lp,synth_cells,7630
hist_top_lp,timed_endpoints,14044
hist_top_lp,wire_length_um,1.09275e+06
hist_top_lp_eco2,bench_correct_cycles,1061
hist_top_lp_eco2,bench_cycles,18672
hist_top_lp_eco2,bench_hits_per_cycle,16
hist_top_lp_eco2,bench_part_hits_per_cycle,4
hist_top_lp_eco2,bench_workload_end_ns,119988
hist_top_lp_eco2,bench_workload_start_ns,4788
hist_top_lp_eco2,cell_area_um2,239192
hist_top_lp_eco2,core_area_um2,5.91979e+06
hist_top_lp_eco2,die_area_um2,5.95511e+06
hist_top_lp_eco2,excepted_endpoints,5206
hist_top_lp_eco2,exceptions,9
hist_top_lp_eco2,hold_slack_ns,0.066177
hist_top_lp_eco2,max_delays_ns,58
hist_top_lp_eco2,period_ns,8
hist_top_lp_eco2,power_mw,91.6961
hist_top_lp_eco2,setup_slack_ns,0.67139
hist_top_lp_eco2,synth_cells,7646
hist_top_lp_eco2,timed_endpoints,14044
hist_top_lp_eco2,wire_length_um,1.0928e+06
hist_top_lp_eco4,bench_correct_cycles,1061
hist_top_lp_eco4,bench_cycles,18672
hist_top_lp_eco4,bench_hits_per_cycle,16
hist_top_lp_eco4,bench_part_hits_per_cycle,4
hist_top_lp_eco4,bench_workload_end_ns,119988
hist_top_lp_eco4,bench_workload_start_ns,4788
hist_top_lp_eco4,cell_area_um2,239218
hist_top_lp_eco4,core_area_um2,5.91979e+06
hist_top_lp_eco4,die_area_um2,5.95511e+06
hist_top_lp_eco4,excepted_endpoints,5206
hist_top_lp_eco4,exceptions,9
hist_top_lp_eco4,hold_slack_ns,0.066177
hist_top_lp_eco4,max_delays_ns,58
hist_top_lp_eco4,period_ns,8
hist_top_lp_eco4,power_mw,91.6963
hist_top_lp_eco4,setup_slack_ns,0.671449
hist_top_lp_eco4,synth_cells,7646
hist_top_lp_eco4,timed_endpoints,14044
hist_top_lp_eco4,wire_length_um,1.09295e+06
hist_top_lr,bench_correct_cycles,2085
hist_top_lr,bench_cycles,36261
hist_top_lr,bench_hits_per_cycle,16
hist_top_lr,bench_part_hits_per_cycle,4
hist_top_lr,bench_workload_end_ns,258676
hist_top_lr,bench_workload_start_ns,9622.1
hist_top_lr,cell_area_um2,266842
hist_top_lr,core_area_um2,8.22996e+06
hist_top_lr,die_area_um2,8.27175e+06
hist_top_lr,excepted_endpoints,5206
hist_top_lr,exceptions,9
hist_top_lr,hold_slack_ns,0.088905
hist_top_lr,max_delays_ns,58.695
hist_top_lr,period_ns,8.695
hist_top_lr,power_mw,106.606
hist_top_lr,setup_slack_ns,0.819903
hist_top_lr,synth_cells,7669
hist_top_lr,timed_endpoints,14094
hist_top_lr,wire_length_um,1.47081e+06
hist_top_lr_eco3,bench_correct_cycles,2085
hist_top_lr_eco3,bench_cycles,36261
hist_top_lr_eco3,bench_hits_per_cycle,16
hist_top_lr_eco3,bench_part_hits_per_cycle,4
hist_top_lr_eco3,bench_workload_end_ns,258676
hist_top_lr_eco3,bench_workload_start_ns,9622.1
hist_top_lr_eco3,cell_area_um2,266842
hist_top_lr_eco3,core_area_um2,8.22996e+06
hist_top_lr_eco3,die_area_um2,8.27175e+06
hist_top_lr_eco3,excepted_endpoints,5206
hist_top_lr_eco3,exceptions,9
hist_top_lr_eco3,hold_slack_ns,0.089041
hist_top_lr_eco3,max_delays_ns,58.695
hist_top_lr_eco3,period_ns,8.695
hist_top_lr_eco3,power_mw,106.607
hist_top_lr_eco3,setup_slack_ns,0.819821
hist_top_lr_eco3,synth_cells,7672
hist_top_lr_eco3,timed_endpoints,14094
hist_top_lr_eco3,wire_length_um,1.47185e+06
hist_top_lr_eco4,bench_correct_cycles,2085
hist_top_lr_eco4,bench_cycles,36261
hist_top_lr_eco4,bench_hits_per_cycle,16
hist_top_lr_eco4,bench_part_hits_per_cycle,4
hist_top_lr_eco4,bench_workload_end_ns,258676
hist_top_lr_eco4,bench_workload_start_ns,9622.1
hist_top_lr_eco4,cell_area_um2,266842
hist_top_lr_eco4,core_area_um2,8.22996e+06
hist_top_lr_eco4,die_area_um2,8.27175e+06
hist_top_lr_eco4,excepted_endpoints,5208
hist_top_lr_eco4,exceptions,9
hist_top_lr_eco4,hold_slack_ns,0.089041
hist_top_lr_eco4,max_delays_ns,58.695
hist_top_lr_eco4,period_ns,8.695
hist_top_lr_eco4,power_mw,106.61
hist_top_lr_eco4,setup_slack_ns,0.815994
hist_top_lr_eco4,synth_cells,7685
hist_top_lr_eco4,timed_endpoints,14095
hist_top_lr_eco4,wire_length_um,1.47526e+06
