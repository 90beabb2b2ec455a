name,figure,value
cresset_tsch,bench_cycles,116187
cresset_tsch,bench_full_end_ns,51060
cresset_tsch,bench_full_start_ns,40560
cresset_tsch,bench_idle_end_ns,75900
cresset_tsch,bench_idle_start_ns,70900
cresset_tsch,bench_read_gbps,217.69
cresset_tsch,bench_window_end_ns,69556
cresset_tsch,bench_window_start_ns,53716
cresset_tsch,bench_write_gbps,217.69
cresset_tsch,cell_area_um2,11858.9
cresset_tsch,core_area_um2,132837
cresset_tsch,die_area_um2,134589
cresset_tsch,excepted_endpoints,278
cresset_tsch,exceptions,10
cresset_tsch,hold_slack_ns,0.005878
cresset_tsch,max_delays_ns,1.176
cresset_tsch,period_ns,1.176
cresset_tsch,power_mw,53.2974
cresset_tsch,setup_slack_ns,0.028963
cresset_tsch,synth_cells,47681
cresset_tsch,timed_endpoints,60222
cresset_tsch,wire_length_um,1.36932e+06
tsch_port,bench_cycles,116187
tsch_port,bench_full_end_ns,51060
tsch_port,bench_full_start_ns,40560
tsch_port,bench_idle_end_ns,75900
tsch_port,bench_idle_start_ns,70900
tsch_port,bench_read_gbps,217.69
tsch_port,bench_window_end_ns,69556
tsch_port,bench_window_start_ns,53716
tsch_port,bench_write_gbps,217.69
tsch_port,cell_area_um2,5260.71
tsch_port,core_area_um2,9181.73
tsch_port,die_area_um2,9402.12
tsch_port,excepted_endpoints,12377
tsch_port,exceptions,15
tsch_port,hold_slack_ns,0.008185
tsch_port,max_delays_ns,1.176
tsch_port,period_ns,1.176
tsch_port,power_mw,0.889231
tsch_port,setup_slack_ns,0.14606
tsch_port,synth_cells,21854
tsch_port,timed_endpoints,42668
tsch_port,wire_length_um,190370
