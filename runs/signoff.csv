name,figure,value
ufd_mesh,bench_latency_cycles,14561
ufd_mesh,bench_power_end_ns,7724.38
ufd_mesh,bench_power_start_ns,581.875
ufd_mesh,bench_round_interval_cycles,800
ufd_mesh,cell_area_um2,1850.3
ufd_mesh,core_area_um2,69361.5
ufd_mesh,die_area_um2,83988.7
ufd_mesh,excepted_endpoints,826
ufd_mesh,exceptions,8
ufd_mesh,hold_slack_ns,0.014499
ufd_mesh,max_delays_ns,1.25
ufd_mesh,period_ns,1.25
ufd_mesh,power_mw,66.8179
ufd_mesh,setup_slack_ns,0.112999
ufd_mesh,synth_cells,5051
ufd_mesh,timed_endpoints,19618
ufd_mesh,wire_length_um,362961
ufd_tile,bench_latency_cycles,14561
ufd_tile,bench_power_end_ns,7724.38
ufd_tile,bench_power_start_ns,581.875
ufd_tile,bench_round_interval_cycles,800
ufd_tile,cell_area_um2,4483.16
ufd_tile,core_area_um2,6522.68
ufd_tile,die_area_um2,6880.07
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,2
ufd_tile,hold_slack_ns,0.011932
ufd_tile,period_ns,1.25
ufd_tile,power_mw,2.11468
ufd_tile,setup_slack_ns,0.027592
ufd_tile,synth_cells,29061
ufd_tile,timed_endpoints,18792
ufd_tile,wire_length_um,195455
