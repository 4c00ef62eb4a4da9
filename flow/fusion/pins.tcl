# Prediction registers drive the pred pins on the north edge between the
# choice macros. Banks 0 and 1 enter on the west edge and banks 2 and 3 on
# the east edge, in the band between the fusion and choice macros.
# Everything from the top region enters on the south edge in the column
# between the fusion macros.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
  error "pins: no macro matches $pattern"
}
set column_west [lindex [macro_box *u_fusion_even*] 2]
set column_east [lindex [macro_box *u_fusion_odd*] 0]
set middle_west [lindex [macro_box *u_choice_even*] 2]
set middle_east [lindex [macro_box *u_choice_odd*] 0]
set band_low [expr {ceil([lindex [macro_box *u_fusion_even*] 3])}]
set band_high [expr {floor([lindex [macro_box *u_choice_even*] 1])}]

set_io_pin_constraint -region "top:$middle_west-$middle_east" -pin_names {
  lookup_pred_valid lookup_pred_taken lookup_pred_slot lookup_pred_snapshot
}
set_io_pin_constraint -region "left:$band_low-$band_high" -pin_names {
  lookup_select0 lookup_select1 lookup_valid[0] lookup_valid[1]
  train_seg_valid0 train_seg_tag0 train_seg_bits0
  train_seg_valid1 train_seg_tag1 train_seg_bits1
}
set_io_pin_constraint -region "right:$band_low-$band_high" -pin_names {
  lookup_select2 lookup_select3 lookup_valid[2] lookup_valid[3]
  train_seg_valid2 train_seg_tag2 train_seg_bits2
  train_seg_valid3 train_seg_tag3 train_seg_bits3
}
# The read index enters right under the per-set histories, which the
# floorplan fixes in the middle of the column foot.
set middle [expr {($column_west + $column_east) / 2}]
set_io_pin_constraint -region "bottom:[expr {$middle - 8}]-[expr {$middle + 8}]" -pin_names {
  lookup_read lookup_entry lookup_a2 lookup_set lookup_fold
}
set_io_pin_constraint -region "bottom:$column_west-$column_east" -pin_names {
  clk rst_n scan_en scan_in scan_out
  fetch_valid fetch_parity fetch_addr fetch_redirect
  lookup_hist lookup_enable lookup_segment lookup_taken
  train_valid train_tag train_a2 train_findex train_select train_branch
  train_taken train_choice train_pred train_set train_enable train_segment
  train_flush train_done train_idle
}
