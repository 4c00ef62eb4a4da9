name,figure,value
fusion,bench_predictions_per_cycle,1
fusion,bench_updates_per_cycle,0.515
fusion,bench_write_fraction,0.258
fusion,cell_area_um2,5458.96
fusion,core_area_um2,13525.8
fusion,die_area_um2,13579.7
fusion,excepted_endpoints,0
fusion,exceptions,1
fusion,hold_slack_ns,-0.007627
fusion,period_ns,1.0666
fusion,power_mw,26.6805
fusion,setup_slack_ns,-0.097706
fusion,synth_cells,33413
fusion,timed_endpoints,21798
fusion,wire_length_um,335119
havelock_bpu,bench_predictions_per_cycle,1
havelock_bpu,bench_updates_per_cycle,0.515
havelock_bpu,bench_write_fraction,0.258
havelock_bpu,cell_area_um2,825.257
havelock_bpu,core_area_um2,68765.9
havelock_bpu,die_area_um2,68969.3
havelock_bpu,excepted_endpoints,0
havelock_bpu,exceptions,1
havelock_bpu,hold_slack_ns,-0.005073
havelock_bpu,period_ns,1.0666
havelock_bpu,power_mw,123.08
havelock_bpu,setup_slack_ns,-0.096875
havelock_bpu,synth_cells,3959
havelock_bpu,timed_endpoints,5630
havelock_bpu,wire_length_um,80231.4
seg_bank,bench_predictions_per_cycle,1
seg_bank,bench_updates_per_cycle,0.515
seg_bank,bench_write_fraction,0.258
seg_bank,cell_area_um2,3329.88
seg_bank,core_area_um2,11201.6
seg_bank,die_area_um2,11272.1
seg_bank,excepted_endpoints,0
seg_bank,exceptions,1
seg_bank,hold_slack_ns,-0.048285
seg_bank,period_ns,1.0666
seg_bank,power_mw,23.6732
seg_bank,setup_slack_ns,-0.141446
seg_bank,synth_cells,17160
seg_bank,timed_endpoints,13420
seg_bank,wire_length_um,210657
