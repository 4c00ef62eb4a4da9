name,figure,value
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
