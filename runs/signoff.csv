name,figure,value
ufd_mesh,bench_latency_cycles,12802
ufd_mesh,bench_power_end_ns,29663.1
ufd_mesh,bench_power_start_ns,23314.4
ufd_mesh,bench_round_interval_cycles,800
ufd_mesh,cell_area_um2,1909.53
ufd_mesh,core_area_um2,66619.6
ufd_mesh,die_area_um2,81362.7
ufd_mesh,excepted_endpoints,826
ufd_mesh,exceptions,8
ufd_mesh,hold_slack_ns,0.01409
ufd_mesh,max_delays_ns,1.25
ufd_mesh,period_ns,1.25
ufd_mesh,power_mw,64.5261
ufd_mesh,setup_slack_ns,0.076561
ufd_mesh,synth_cells,4548
ufd_mesh,timed_endpoints,18158
ufd_mesh,wire_length_um,353998
ufd_tile,bench_latency_cycles,12802
ufd_tile,bench_power_end_ns,29663.1
ufd_tile,bench_power_start_ns,23314.4
ufd_tile,bench_round_interval_cycles,800
ufd_tile,cell_area_um2,3869.17
ufd_tile,core_area_um2,5504.55
ufd_tile,die_area_um2,5833.24
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,2
ufd_tile,hold_slack_ns,0.010919
ufd_tile,period_ns,1.25
ufd_tile,power_mw,1.79944
ufd_tile,setup_slack_ns,0.02931
ufd_tile,synth_cells,24429
ufd_tile,timed_endpoints,16044
ufd_tile,wire_length_um,157942
