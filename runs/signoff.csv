name,figure,value
vcarb,bench_cycles,1673
vcarb,bench_egress_beats_min32,28
vcarb,bench_iso_reserved_write_wait,351
vcarb,bench_large_write_wait_max,55
vcarb,bench_link_holdoff_cycles,0
vcarb,bench_ordering_overtakes,297
vcarb,bench_stuck_completion_holdoff_cycles,0
vcarb,bench_workload_start_ns,314
vcarb,bench_workload_stop_ns,1405
vcarb,cell_area_um2,3963.4
vcarb,core_area_um2,73276
vcarb,die_area_um2,74474.4
vcarb,excepted_endpoints,48
vcarb,exceptions,14
vcarb,hold_slack_ns,0.009145
vcarb,max_delays_ns,6.2496
vcarb,period_ns,0.8928
vcarb,power_mw,232.352
vcarb,setup_slack_ns,0.087234
vcarb,synth_cells,16854
vcarb,timed_endpoints,30160
vcarb,wire_length_um,564504
vcarb_1250,bench_cycles,1673
vcarb_1250,bench_egress_beats_min32,28
vcarb_1250,bench_iso_reserved_write_wait,351
vcarb_1250,bench_large_write_wait_max,55
vcarb_1250,bench_link_holdoff_cycles,0
vcarb_1250,bench_ordering_overtakes,297
vcarb_1250,bench_stuck_completion_holdoff_cycles,0
vcarb_1250,bench_workload_start_ns,282
vcarb_1250,bench_workload_stop_ns,1258
vcarb_1250,cell_area_um2,3945
vcarb_1250,core_area_um2,73276
vcarb_1250,die_area_um2,74474.4
vcarb_1250,excepted_endpoints,48
vcarb_1250,exceptions,14
vcarb_1250,hold_slack_ns,0.009452
vcarb_1250,max_delays_ns,5.6
vcarb_1250,period_ns,0.8
vcarb_1250,power_mw,252.701
vcarb_1250,setup_slack_ns,0.045347
vcarb_1250,synth_cells,16818
vcarb_1250,timed_endpoints,30150
vcarb_1250,wire_length_um,561131
vcarb_eco1,bench_cycles,1673
vcarb_eco1,bench_egress_beats_min32,28
vcarb_eco1,bench_iso_reserved_write_wait,351
vcarb_eco1,bench_large_write_wait_max,55
vcarb_eco1,bench_link_holdoff_cycles,0
vcarb_eco1,bench_ordering_overtakes,297
vcarb_eco1,bench_stuck_completion_holdoff_cycles,0
vcarb_eco1,bench_workload_start_ns,314
vcarb_eco1,bench_workload_stop_ns,1405
vcarb_eco1,cell_area_um2,3872.9
vcarb_eco1,core_area_um2,73276
vcarb_eco1,die_area_um2,74474.4
vcarb_eco1,excepted_endpoints,48
vcarb_eco1,exceptions,14
vcarb_eco1,hold_slack_ns,0.00751
vcarb_eco1,max_delays_ns,6.2496
vcarb_eco1,period_ns,0.8928
vcarb_eco1,power_mw,232.407
vcarb_eco1,setup_slack_ns,0.095236
vcarb_eco1,synth_cells,16167
vcarb_eco1,timed_endpoints,30118
vcarb_eco1,wire_length_um,558777
vcarb_eco1_1250,bench_cycles,1673
vcarb_eco1_1250,bench_egress_beats_min32,28
vcarb_eco1_1250,bench_iso_reserved_write_wait,351
vcarb_eco1_1250,bench_large_write_wait_max,55
vcarb_eco1_1250,bench_link_holdoff_cycles,0
vcarb_eco1_1250,bench_ordering_overtakes,297
vcarb_eco1_1250,bench_stuck_completion_holdoff_cycles,0
vcarb_eco1_1250,bench_workload_start_ns,282
vcarb_eco1_1250,bench_workload_stop_ns,1258
vcarb_eco1_1250,cell_area_um2,3884.16
vcarb_eco1_1250,core_area_um2,73276
vcarb_eco1_1250,die_area_um2,74474.4
vcarb_eco1_1250,excepted_endpoints,48
vcarb_eco1_1250,exceptions,14
vcarb_eco1_1250,hold_slack_ns,0.006975
vcarb_eco1_1250,max_delays_ns,5.6
vcarb_eco1_1250,period_ns,0.8
vcarb_eco1_1250,power_mw,252.669
vcarb_eco1_1250,setup_slack_ns,0.024874
vcarb_eco1_1250,synth_cells,16476
vcarb_eco1_1250,timed_endpoints,30108
vcarb_eco1_1250,wire_length_um,551764
vcarb_port,bench_cycles,1673
vcarb_port,bench_egress_beats_min32,28
vcarb_port,bench_iso_reserved_write_wait,351
vcarb_port,bench_large_write_wait_max,55
vcarb_port,bench_link_holdoff_cycles,0
vcarb_port,bench_ordering_overtakes,297
vcarb_port,bench_stuck_completion_holdoff_cycles,0
vcarb_port,bench_workload_start_ns,314
vcarb_port,bench_workload_stop_ns,1405
vcarb_port,cell_area_um2,3984.6
vcarb_port,core_area_um2,6774.01
vcarb_port,die_area_um2,6984.14
vcarb_port,excepted_endpoints,4
vcarb_port,exceptions,8
vcarb_port,hold_slack_ns,0.007876
vcarb_port,max_delays_ns,3.5712
vcarb_port,period_ns,0.8928
vcarb_port,power_mw,23.1772
vcarb_port,setup_slack_ns,0.019166
vcarb_port,synth_cells,19447
vcarb_port,timed_endpoints,23882
vcarb_port,wire_length_um,246921
vcarb_port_1250,bench_cycles,1673
vcarb_port_1250,bench_egress_beats_min32,28
vcarb_port_1250,bench_iso_reserved_write_wait,351
vcarb_port_1250,bench_large_write_wait_max,55
vcarb_port_1250,bench_link_holdoff_cycles,0
vcarb_port_1250,bench_ordering_overtakes,297
vcarb_port_1250,bench_stuck_completion_holdoff_cycles,0
vcarb_port_1250,bench_workload_start_ns,282
vcarb_port_1250,bench_workload_stop_ns,1258
vcarb_port_1250,cell_area_um2,4017.04
vcarb_port_1250,core_area_um2,6774.01
vcarb_port_1250,die_area_um2,6984.14
vcarb_port_1250,excepted_endpoints,4
vcarb_port_1250,exceptions,8
vcarb_port_1250,hold_slack_ns,0.007776
vcarb_port_1250,max_delays_ns,3.2
vcarb_port_1250,period_ns,0.8
vcarb_port_1250,power_mw,25.148
vcarb_port_1250,setup_slack_ns,0.02463
vcarb_port_1250,synth_cells,19989
vcarb_port_1250,timed_endpoints,23886
vcarb_port_1250,wire_length_um,246054
