name,figure,value
squall_cfg,bench_cipher_engines,1
squall_cfg,bench_clear_frame_interval,85.8
squall_cfg,bench_cycles,27223
squall_cfg,bench_frame_interval,366
squall_cfg,bench_one_row_frame_interval,95.6
squall_cfg,bench_one_row_late_frame_interval,111.7
squall_cfg,cell_area_um2,11483.3
squall_cfg,core_area_um2,31728.4
squall_cfg,die_area_um2,33319.4
squall_cfg,excepted_endpoints,4
squall_cfg,exceptions,10
squall_cfg,frame_cycles_per_engine,366
squall_cfg,hold_slack_ns,0.014778
squall_cfg,max_delays_ns,1
squall_cfg,period_ns,1
squall_cfg,power_mw,82.2057
squall_cfg,setup_slack_ns,0.014019
squall_cfg,synth_cells,68986
squall_cfg,timed_endpoints,65399
squall_cfg,wire_length_um,670438
squall_cfg_eco1,bench_cipher_engines,1
squall_cfg_eco1,bench_clear_frame_interval,81.6
squall_cfg_eco1,bench_cycles,27150
squall_cfg_eco1,bench_frame_interval,366.8
squall_cfg_eco1,bench_one_row_frame_interval,95
squall_cfg_eco1,bench_one_row_late_frame_interval,111
squall_cfg_eco1,cell_area_um2,11444.8
squall_cfg_eco1,core_area_um2,31728.4
squall_cfg_eco1,die_area_um2,33319.4
squall_cfg_eco1,excepted_endpoints,4
squall_cfg_eco1,exceptions,10
squall_cfg_eco1,frame_cycles_per_engine,366.8
squall_cfg_eco1,hold_slack_ns,0.014445
squall_cfg_eco1,max_delays_ns,1
squall_cfg_eco1,period_ns,1
squall_cfg_eco1,power_mw,83.1164
squall_cfg_eco1,setup_slack_ns,0.033469
squall_cfg_eco1,synth_cells,68715
squall_cfg_eco1,timed_endpoints,65384
squall_cfg_eco1,wire_length_um,656019
