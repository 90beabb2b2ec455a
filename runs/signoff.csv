name,figure,value
cresset_tsch,bench_cycles,113636
cresset_tsch,bench_full_end_ns,51060
cresset_tsch,bench_full_start_ns,40560
cresset_tsch,bench_idle_end_ns,72900
cresset_tsch,bench_idle_start_ns,67900
cresset_tsch,bench_read_gbps,217.69
cresset_tsch,bench_window_end_ns,66556
cresset_tsch,bench_window_start_ns,53716
cresset_tsch,bench_write_gbps,217.69
cresset_tsch,cell_area_um2,12333.5
cresset_tsch,core_area_um2,132837
cresset_tsch,die_area_um2,134589
cresset_tsch,excepted_endpoints,278
cresset_tsch,exceptions,10
cresset_tsch,hold_slack_ns,0.006456
cresset_tsch,max_delays_ns,1.176
cresset_tsch,period_ns,1.176
cresset_tsch,power_mw,53.8797
cresset_tsch,setup_slack_ns,0.015063
cresset_tsch,synth_cells,46352
cresset_tsch,timed_endpoints,59956
cresset_tsch,wire_length_um,1.28813e+06
tsch_port,bench_cycles,113636
tsch_port,bench_full_end_ns,51060
tsch_port,bench_full_start_ns,40560
tsch_port,bench_idle_end_ns,72900
tsch_port,bench_idle_start_ns,67900
tsch_port,bench_read_gbps,217.69
tsch_port,bench_window_end_ns,66556
tsch_port,bench_window_start_ns,53716
tsch_port,bench_write_gbps,217.69
tsch_port,cell_area_um2,5713.86
tsch_port,core_area_um2,8963.67
tsch_port,die_area_um2,9402.12
tsch_port,excepted_endpoints,2526
tsch_port,exceptions,14
tsch_port,hold_slack_ns,0.005638
tsch_port,max_delays_ns,1.176
tsch_port,period_ns,1.176
tsch_port,power_mw,1.14519
tsch_port,setup_slack_ns,0.158215
tsch_port,synth_cells,22224
tsch_port,timed_endpoints,43650
tsch_port,wire_length_um,154319
