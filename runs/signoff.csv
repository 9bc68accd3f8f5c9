name,figure,value
azolla_pcu,bench_drain_points_taken,2000
azolla_pcu,bench_patch_latency_cycles,28
azolla_pcu,bench_points_per_kcycle,1000
azolla_pcu,bench_record_latency_cycles,5
azolla_pcu,bench_window_end_ns,6349
azolla_pcu,bench_window_start_ns,4350
azolla_pcu,cell_area_um2,12026.1
azolla_pcu,core_area_um2,34208.2
azolla_pcu,die_area_um2,35831.8
azolla_pcu,excepted_endpoints,936
azolla_pcu,exceptions,26
azolla_pcu,hold_slack_ns,0.009104
azolla_pcu,max_delays_ns,1
azolla_pcu,period_ns,1
azolla_pcu,power_mw,49.4556
azolla_pcu,setup_slack_ns,0.024687
azolla_pcu,synth_cells,80076
azolla_pcu,timed_endpoints,48792
azolla_pcu,wire_length_um,437927
