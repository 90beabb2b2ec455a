name,figure,value
tsch_port,bench_cycles,113616
tsch_port,bench_full_end_ns,51080
tsch_port,bench_full_start_ns,40560
tsch_port,bench_idle_end_ns,72876
tsch_port,bench_idle_start_ns,67876
tsch_port,bench_read_gbps,217.65
tsch_port,bench_window_end_ns,66532
tsch_port,bench_window_start_ns,53692
tsch_port,bench_write_gbps,217.69
tsch_port,cell_area_um2,5639.03
tsch_port,core_area_um2,8973.99
tsch_port,die_area_um2,9411.62
tsch_port,excepted_endpoints,2524
tsch_port,exceptions,14
tsch_port,hold_slack_ns,0.00641
tsch_port,max_delays_ns,1.176
tsch_port,period_ns,1.176
tsch_port,power_mw,2.17157
tsch_port,setup_slack_ns,0.144271
tsch_port,synth_cells,21986
tsch_port,timed_endpoints,43878
tsch_port,wire_length_um,149407
