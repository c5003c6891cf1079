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
vcarb,cell_area_um2,3884.45
vcarb,core_area_um2,73276
vcarb,die_area_um2,74474.4
vcarb,excepted_endpoints,48
vcarb,exceptions,14
vcarb,hold_slack_ns,0.005923
vcarb,max_delays_ns,6.2496
vcarb,period_ns,0.8928
vcarb,power_mw,232.374
vcarb,setup_slack_ns,0.094265
vcarb,synth_cells,16023
vcarb,timed_endpoints,30006
vcarb,wire_length_um,541016
vcarb_port,bench_cycles,1673
vcarb_port,bench_egress_beats_min32,28
vcarb_port,bench_iso_reserved_write_wait,351
vcarb_port,bench_large_write_wait_max,55
vcarb_port,bench_link_holdoff_cycles,0
vcarb_port,bench_ordering_overtakes,297
vcarb_port,bench_stuck_completion_holdoff_cycles,0
vcarb_port,bench_workload_start_ns,314
vcarb_port,bench_workload_stop_ns,1405
vcarb_port,cell_area_um2,3928.04
vcarb_port,core_area_um2,6774.01
vcarb_port,die_area_um2,6984.14
vcarb_port,excepted_endpoints,4
vcarb_port,exceptions,8
vcarb_port,hold_slack_ns,0.008164
vcarb_port,max_delays_ns,3.5712
vcarb_port,period_ns,0.8928
vcarb_port,power_mw,23.153
vcarb_port,setup_slack_ns,0.012509
vcarb_port,synth_cells,19514
vcarb_port,timed_endpoints,23794
vcarb_port,wire_length_um,249836
