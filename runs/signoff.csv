name,figure,value
fusion,bench_predictions_per_cycle,1
fusion,bench_updates_per_cycle,0.515
fusion,bench_write_fraction,0.258
fusion,cell_area_um2,5422.01
fusion,core_area_um2,13525.8
fusion,die_area_um2,13579.7
fusion,excepted_endpoints,4
fusion,exceptions,3
fusion,hold_slack_ns,-0.010903
fusion,period_ns,1.0666
fusion,power_mw,26.8156
fusion,setup_slack_ns,-0.068348
fusion,synth_cells,33455
fusion,timed_endpoints,21798
fusion,wire_length_um,297118
havelock_bpu,bench_predictions_per_cycle,1
havelock_bpu,bench_updates_per_cycle,0.515
havelock_bpu,bench_write_fraction,0.258
havelock_bpu,cell_area_um2,858.762
havelock_bpu,core_area_um2,68765.9
havelock_bpu,die_area_um2,68969.3
havelock_bpu,excepted_endpoints,24
havelock_bpu,exceptions,3
havelock_bpu,hold_slack_ns,0.004838
havelock_bpu,period_ns,1.0666
havelock_bpu,power_mw,121.942
havelock_bpu,setup_slack_ns,0.005321
havelock_bpu,synth_cells,3948
havelock_bpu,timed_endpoints,5624
havelock_bpu,wire_length_um,80939.1
seg_bank,bench_predictions_per_cycle,1
seg_bank,bench_updates_per_cycle,0.515
seg_bank,bench_write_fraction,0.258
seg_bank,cell_area_um2,3291.17
seg_bank,core_area_um2,11090.4
seg_bank,die_area_um2,11309.4
seg_bank,excepted_endpoints,4
seg_bank,exceptions,3
seg_bank,hold_slack_ns,0.00354
seg_bank,period_ns,1.0666
seg_bank,power_mw,23.2811
seg_bank,setup_slack_ns,-0.02162
seg_bank,synth_cells,17082
seg_bank,timed_endpoints,13420
seg_bank,wire_length_um,183703
