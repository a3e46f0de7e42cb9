name,figure,value
ufd_mesh,bench_latency_cycles,15515
ufd_mesh,bench_power_end_ns,6549.38
ufd_mesh,bench_power_start_ns,581.875
ufd_mesh,bench_round_interval_cycles,800
ufd_mesh,cell_area_um2,2070.27
ufd_mesh,core_area_um2,83579.3
ufd_mesh,die_area_um2,86124.8
ufd_mesh,excepted_endpoints,826
ufd_mesh,exceptions,8
ufd_mesh,hold_slack_ns,0.007583
ufd_mesh,max_delays_ns,1.25
ufd_mesh,period_ns,1.25
ufd_mesh,power_mw,69.1027
ufd_mesh,setup_slack_ns,0.11486
ufd_mesh,synth_cells,5125
ufd_mesh,timed_endpoints,19678
ufd_mesh,wire_length_um,456211
ufd_tile,bench_latency_cycles,15515
ufd_tile,bench_power_end_ns,6549.38
ufd_tile,bench_power_start_ns,581.875
ufd_tile,bench_round_interval_cycles,800
ufd_tile,cell_area_um2,4676.94
ufd_tile,core_area_um2,6767.96
ufd_tile,die_area_um2,7131.88
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,2
ufd_tile,hold_slack_ns,0.006655
ufd_tile,period_ns,1.25
ufd_tile,power_mw,2.33338
ufd_tile,setup_slack_ns,0.036051
ufd_tile,synth_cells,30582
ufd_tile,timed_endpoints,18984
ufd_tile,wire_length_um,207405
