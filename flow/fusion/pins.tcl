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

# SOUTH AND NORTH SPACING
# The pin placer packs pins two tracks apart next to their loads, and
# fusion's and the top's routers then shorted and blocked neighbouring pins
# at both edges. The order that it finds is kept, and the pins are spread
# evenly along the column and between the choice macros. The place stage
# frees the spread pins of the floorplan stage first, so that the order
# follows the cells placed since. The supply pins of the grid are left as
# they are, since the pin placer moves a freed one like a signal.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "FIRM"} { $bpin setPlacementStatus PLACED }
  }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

proc spread_pins {edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {($edge eq "bottom" && [$box yMin] == [$die yMin]) || ($edge eq "top" && [$box yMax] == [$die yMax])} {
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] $box]
      }
    }
  }
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
  set pitch [expr {($high - $low) / [llength $pins]}]
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin centre name box
    set target [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $pitch}]]
    set x [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($x - $target)} { set x $track }
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
    incr index
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um, %.3f um apart" $index $edge $low $high $pitch]
}

spread_pins bottom [expr {$column_west + $pin_edge_keepout}] [expr {$column_east - $pin_edge_keepout}]
spread_pins top [expr {$middle_west + $pin_edge_keepout}] [expr {$middle_east - $pin_edge_keepout}]
