name,figure,value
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
