name,figure,value
fusion,bench_predictions_per_cycle,1
fusion,bench_updates_per_cycle,0.509
fusion,bench_write_fraction,0.261
fusion,cell_area_um2,5160.58
fusion,core_area_um2,13741.4
fusion,die_area_um2,13795.2
fusion,excepted_endpoints,4
fusion,exceptions,3
fusion,hold_slack_ns,0.005452
fusion,period_ns,1.0666
fusion,power_mw,26.8846
fusion,setup_slack_ns,-0.034177
fusion,synth_cells,32323
fusion,timed_endpoints,20582
fusion,wire_length_um,318593
havelock_bpu,bench_predictions_per_cycle,1
havelock_bpu,bench_updates_per_cycle,0.509
havelock_bpu,bench_write_fraction,0.261
havelock_bpu,cell_area_um2,891.596
havelock_bpu,core_area_um2,68765.9
havelock_bpu,die_area_um2,68969.3
havelock_bpu,excepted_endpoints,24
havelock_bpu,exceptions,3
havelock_bpu,hold_slack_ns,0.002907
havelock_bpu,period_ns,1.0666
havelock_bpu,power_mw,121.009
havelock_bpu,setup_slack_ns,0.006767
havelock_bpu,synth_cells,3948
havelock_bpu,timed_endpoints,5624
havelock_bpu,wire_length_um,81130.6
seg_bank,bench_predictions_per_cycle,1
seg_bank,bench_updates_per_cycle,0.509
seg_bank,bench_write_fraction,0.261
seg_bank,cell_area_um2,3016.16
seg_bank,core_area_um2,11053.3
seg_bank,die_area_um2,11272.1
seg_bank,excepted_endpoints,4
seg_bank,exceptions,3
seg_bank,hold_slack_ns,0.002329
seg_bank,period_ns,1.0666
seg_bank,power_mw,23.0077
seg_bank,setup_slack_ns,-0.009677
seg_bank,synth_cells,17221
seg_bank,timed_endpoints,12938
seg_bank,wire_length_um,201025
