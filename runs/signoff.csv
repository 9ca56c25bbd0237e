name,figure,value
qme,bench_all_slots_open_fraction,0.558
qme,bench_events_per_cycle,4
qme,bench_link_low_port_cycles,235
qme,bench_migration_cycles,16
qme,bench_migrations,353
qme,bench_open_slots_mean,31.39
qme,bench_redirect_latency,4
qme,bench_workload_end_ns,14016.8
qme,bench_workload_start_ns,2016.8
qme,cell_area_um2,10040.2
qme,core_area_um2,35292.3
qme,die_area_um2,36159
qme,excepted_endpoints,4712
qme,exceptions,31
qme,hold_slack_ns,0.008048
qme,max_delays_ns,11
qme,period_ns,1
qme,power_mw,75.4081
qme,setup_slack_ns,0.021315
qme,synth_cells,66446
qme,timed_endpoints,74072
qme,wire_length_um,566266
