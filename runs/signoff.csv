name,figure,value
lamballe_dme,bench_snapshot_cycles,25320
lamballe_dme,bench_update_cycles,194
lamballe_dme,cell_area_um2,14917.5
lamballe_dme,core_area_um2,31390.2
lamballe_dme,die_area_um2,33032.4
lamballe_dme,excepted_endpoints,399
lamballe_dme,exceptions,10
lamballe_dme,hold_slack_ns,0.010217
lamballe_dme,max_delays_ns,1
lamballe_dme,period_ns,1
lamballe_dme,power_mw,56.8275
lamballe_dme,setup_slack_ns,0.006301
lamballe_dme,synth_cells,110795
lamballe_dme,timed_endpoints,45944
lamballe_dme,wire_length_um,530734
lamballe_dme_vt,bench_snapshot_cycles,25320
lamballe_dme_vt,bench_update_cycles,194
lamballe_dme_vt,cell_area_um2,14917.5
lamballe_dme_vt,core_area_um2,31390.2
lamballe_dme_vt,die_area_um2,33032.4
lamballe_dme_vt,excepted_endpoints,399
lamballe_dme_vt,exceptions,10
lamballe_dme_vt,hold_slack_ns,0.00993
lamballe_dme_vt,leakage_saved_mw,0.0150198
lamballe_dme_vt,max_delays_ns,1
lamballe_dme_vt,period_ns,1
lamballe_dme_vt,power_mw,56.7208
lamballe_dme_vt,setup_slack_ns,0.006746
lamballe_dme_vt,synth_cells,110795
lamballe_dme_vt,timed_endpoints,45944
lamballe_dme_vt,wire_length_um,530734
