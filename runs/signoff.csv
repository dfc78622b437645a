name,figure,value
aucilla_rib,bench_cmd_reflect_cycles,6
aucilla_rib,bench_cycles_at_peak_pct,0
aucilla_rib,bench_delivered_bytes_per_cycle,106.4
aucilla_rib,bench_mean_transfers,10.29
aucilla_rib,bench_nearest_neighbor_transfers,9.14
aucilla_rib,bench_peak_transfers,11
aucilla_rib,bench_workload_window_end_ns,3177
aucilla_rib,bench_workload_window_start_ns,341.4
aucilla_rib,cell_area_um2,3608.97
aucilla_rib,core_area_um2,97630
aucilla_rib,die_area_um2,97794.6
aucilla_rib,excepted_endpoints,0
aucilla_rib,exceptions,6
aucilla_rib,hold_slack_ns,0.004482
aucilla_rib,period_ns,0.943
aucilla_rib,power_mw,142.524
aucilla_rib,setup_slack_ns,0.013385
aucilla_rib,synth_cells,15660
aucilla_rib,timed_endpoints,51277
aucilla_rib,wire_length_um,323095
rib_tile,bench_cmd_reflect_cycles,6
rib_tile,bench_cycles_at_peak_pct,0
rib_tile,bench_delivered_bytes_per_cycle,106.4
rib_tile,bench_mean_transfers,10.29
rib_tile,bench_nearest_neighbor_transfers,9.14
rib_tile,bench_peak_transfers,11
rib_tile,bench_workload_window_end_ns,3177
rib_tile,bench_workload_window_start_ns,341.4
rib_tile,cell_area_um2,4701.45
rib_tile,core_area_um2,8275.61
rib_tile,die_area_um2,8713.59
rib_tile,excepted_endpoints,0
rib_tile,exceptions,2
rib_tile,hold_slack_ns,0.00542
rib_tile,period_ns,0.943
rib_tile,power_mw,16.4028
rib_tile,setup_slack_ns,0.014881
rib_tile,synth_cells,21498
rib_tile,timed_endpoints,41127
rib_tile,wire_length_um,329129
