name,figure,value
qme,bench_all_slots_open_fraction,0.51
qme,bench_events_per_cycle,4
qme,bench_link_low_port_cycles,265
qme,bench_migration_cycles,16
qme,bench_migrations,399
qme,bench_open_slots_mean,31.3
qme,bench_redirect_latency,4
qme,bench_workload_end_ns,14017.8
qme,bench_workload_start_ns,2017.8
qme,cell_area_um2,9991.81
qme,core_area_um2,35292.3
qme,die_area_um2,36159
qme,excepted_endpoints,4708
qme,exceptions,31
qme,hold_slack_ns,0.010395
qme,max_delays_ns,11
qme,period_ns,1
qme,power_mw,75.4054
qme,setup_slack_ns,0.028931
qme,synth_cells,65924
qme,timed_endpoints,74019
qme,wire_length_um,571152
