name,figure,value
ufd_mesh,bench_latency_cycles,6815
ufd_mesh,bench_power_end_ns,3324.38
ufd_mesh,bench_power_start_ns,581.875
ufd_mesh,bench_round_interval_cycles,800
ufd_mesh,cell_area_um2,2058.74
ufd_mesh,core_area_um2,83579.3
ufd_mesh,die_area_um2,86124.8
ufd_mesh,excepted_endpoints,826
ufd_mesh,exceptions,8
ufd_mesh,hold_slack_ns,0.007528
ufd_mesh,max_delays_ns,1.25
ufd_mesh,period_ns,1.25
ufd_mesh,power_mw,80.3391
ufd_mesh,setup_slack_ns,0.113712
ufd_mesh,synth_cells,5070
ufd_mesh,timed_endpoints,19618
ufd_mesh,wire_length_um,452107
ufd_tile,bench_latency_cycles,6815
ufd_tile,bench_power_end_ns,3324.38
ufd_tile,bench_power_start_ns,581.875
ufd_tile,bench_round_interval_cycles,800
ufd_tile,cell_area_um2,5310.46
ufd_tile,core_area_um2,6767.96
ufd_tile,die_area_um2,7131.88
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,2
ufd_tile,hold_slack_ns,0.007796
ufd_tile,period_ns,1.25
ufd_tile,power_mw,3.55833
ufd_tile,setup_slack_ns,0.03433
ufd_tile,synth_cells,33219
ufd_tile,timed_endpoints,23494
ufd_tile,wire_length_um,219521
