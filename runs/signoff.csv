name,figure,value
ifu,bench_cycles,3645
ifu,bench_idle_end_ns,4285.93
ifu,bench_idle_start_ns,3909.61
ifu,bench_instructions_per_ns,6.8027
ifu,bench_load_end_ns,3861.4
ifu,bench_load_start_ns,3108.76
ifu,cell_area_um2,7194.18
ifu,core_area_um2,41115.7
ifu,die_area_um2,42886.3
ifu,excepted_endpoints,464
ifu,exceptions,16
ifu,hold_slack_ns,0.00793
ifu,max_delays_ns,14.276
ifu,period_ns,1.176
ifu,power_mw,118.026
ifu,setup_slack_ns,0.064708
ifu,synth_cells,33809
ifu,timed_endpoints,37772
ifu,wire_length_um,476099
ifu_950,bench_cycles,3645
ifu_950,bench_idle_end_ns,3834.01
ifu_950,bench_idle_start_ns,3497.37
ifu_950,bench_instructions_per_ns,7.6046
ifu_950,bench_load_end_ns,3454.24
ifu_950,bench_load_start_ns,2780.96
ifu_950,cell_area_um2,7251.25
ifu_950,core_area_um2,41115.7
ifu_950,die_area_um2,42886.3
ifu_950,excepted_endpoints,464
ifu_950,exceptions,16
ifu_950,hold_slack_ns,0.009001
ifu_950,max_delays_ns,15.328
ifu_950,period_ns,1.052
ifu_950,power_mw,131.925
ifu_950,setup_slack_ns,0.045557
ifu_950,synth_cells,34455
ifu_950,timed_endpoints,37776
ifu_950,wire_length_um,488356
ifu_950_eco,bench_cycles,3645
ifu_950_eco,bench_idle_end_ns,3834.01
ifu_950_eco,bench_idle_start_ns,3497.37
ifu_950_eco,bench_instructions_per_ns,7.6046
ifu_950_eco,bench_load_end_ns,3454.24
ifu_950_eco,bench_load_start_ns,2780.96
ifu_950_eco,cell_area_um2,7255.74
ifu_950_eco,core_area_um2,41115.7
ifu_950_eco,die_area_um2,42886.3
ifu_950_eco,excepted_endpoints,512
ifu_950_eco,exceptions,16
ifu_950_eco,hold_slack_ns,0.009001
ifu_950_eco,max_delays_ns,15.328
ifu_950_eco,period_ns,1.052
ifu_950_eco,power_mw,131.943
ifu_950_eco,setup_slack_ns,0.045834
ifu_950_eco,synth_cells,35000
ifu_950_eco,timed_endpoints,37800
ifu_950_eco,wire_length_um,488962
ifu_eco,bench_cycles,3645
ifu_eco,bench_idle_end_ns,4285.93
ifu_eco,bench_idle_start_ns,3909.61
ifu_eco,bench_instructions_per_ns,6.8027
ifu_eco,bench_load_end_ns,3861.4
ifu_eco,bench_load_start_ns,3108.76
ifu_eco,cell_area_um2,7204.65
ifu_eco,core_area_um2,41115.7
ifu_eco,die_area_um2,42886.3
ifu_eco,excepted_endpoints,464
ifu_eco,exceptions,16
ifu_eco,hold_slack_ns,0.00793
ifu_eco,max_delays_ns,14.276
ifu_eco,period_ns,1.176
ifu_eco,power_mw,118.054
ifu_eco,setup_slack_ns,0.031146
ifu_eco,synth_cells,33576
ifu_eco,timed_endpoints,37776
ifu_eco,wire_length_um,478021
ifu_metal,bench_cycles,3645
ifu_metal,bench_idle_end_ns,4285.93
ifu_metal,bench_idle_start_ns,3909.61
ifu_metal,bench_instructions_per_ns,6.8027
ifu_metal,bench_load_end_ns,3861.4
ifu_metal,bench_load_start_ns,3108.76
ifu_metal,cell_area_um2,7238.58
ifu_metal,core_area_um2,41115.7
ifu_metal,die_area_um2,42886.3
ifu_metal,excepted_endpoints,518
ifu_metal,exceptions,16
ifu_metal,hold_slack_ns,0.009765
ifu_metal,max_delays_ns,14.276
ifu_metal,period_ns,1.176
ifu_metal,power_mw,117.81
ifu_metal,setup_slack_ns,0.052958
ifu_metal,synth_cells,34418
ifu_metal,timed_endpoints,37788
ifu_metal,wire_length_um,479904
ifu_spare,bench_cycles,3645
ifu_spare,bench_idle_end_ns,4285.93
ifu_spare,bench_idle_start_ns,3909.61
ifu_spare,bench_instructions_per_ns,6.8027
ifu_spare,bench_load_end_ns,3861.4
ifu_spare,bench_load_start_ns,3108.76
ifu_spare,cell_area_um2,7238.58
ifu_spare,core_area_um2,41115.7
ifu_spare,die_area_um2,42886.3
ifu_spare,excepted_endpoints,464
ifu_spare,exceptions,16
ifu_spare,hold_slack_ns,0.009765
ifu_spare,max_delays_ns,14.276
ifu_spare,period_ns,1.176
ifu_spare,power_mw,117.801
ifu_spare,setup_slack_ns,0.05265
ifu_spare,synth_cells,33662
ifu_spare,timed_endpoints,37776
ifu_spare,wire_length_um,479531
ifu_tall,bench_cycles,3645
ifu_tall,bench_idle_end_ns,4285.93
ifu_tall,bench_idle_start_ns,3909.61
ifu_tall,bench_instructions_per_ns,6.8027
ifu_tall,bench_load_end_ns,3861.4
ifu_tall,bench_load_start_ns,3108.76
ifu_tall,cell_area_um2,7175.04
ifu_tall,core_area_um2,41058.3
ifu_tall,die_area_um2,42865.3
ifu_tall,excepted_endpoints,512
ifu_tall,exceptions,16
ifu_tall,hold_slack_ns,0.011852
ifu_tall,max_delays_ns,14.276
ifu_tall,period_ns,1.176
ifu_tall,power_mw,117.427
ifu_tall,setup_slack_ns,0.086573
ifu_tall,synth_cells,33786
ifu_tall,timed_endpoints,37800
ifu_tall,wire_length_um,438561
ifu_wide_data,bench_cycles,3645
ifu_wide_data,bench_idle_end_ns,4285.93
ifu_wide_data,bench_idle_start_ns,3909.61
ifu_wide_data,bench_instructions_per_ns,6.8027
ifu_wide_data,bench_load_end_ns,3861.4
ifu_wide_data,bench_load_start_ns,3108.76
ifu_wide_data,cell_area_um2,7035.46
ifu_wide_data,core_area_um2,41115.7
ifu_wide_data,die_area_um2,42886.3
ifu_wide_data,excepted_endpoints,512
ifu_wide_data,exceptions,16
ifu_wide_data,hold_slack_ns,0.009707
ifu_wide_data,max_delays_ns,14.276
ifu_wide_data,period_ns,1.176
ifu_wide_data,power_mw,108.052
ifu_wide_data,setup_slack_ns,0.080719
ifu_wide_data,synth_cells,32162
ifu_wide_data,timed_endpoints,37720
ifu_wide_data,wire_length_um,454720
