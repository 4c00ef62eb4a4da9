# The south pins span the middle column and its channels, the west pins the
# channel between the left banks. The clock enters at the south centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set fusion_box [[$block findInst u_fusion] getBBox]
set lower_box [[$block findInst u_seg_bank1] getBBox]
set upper_box [[$block findInst u_seg_bank0] getBBox]
set west [ord::dbu_to_microns [$lower_box xMax]]
set east [ord::dbu_to_microns [expr {[$die xMax] - [$lower_box xMax]}]]
set middle_west [ord::dbu_to_microns [$fusion_box xMin]]
set middle_east [ord::dbu_to_microns [$fusion_box xMax]]
set channel_south [ord::dbu_to_microns [$lower_box yMax]]
set channel_north [ord::dbu_to_microns [$upper_box yMin]]

set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.168}

# The reset reaches all five partitions and has about 120 ps of wire to the
# upper banks, so it enters beside the clock and not wherever the pin
# placer puts it along the south edge.
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre - 2.0}] 0] -pin_size {0.024 0.168}

# fetch_addr[5] feeds the banks on both sides, so it enters at the middle.
place_pin -pin_name {fetch_addr[5]} -layer M5 -location [list $centre [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.168}

# Nothing of the top can stand over fusion, so the fetch inputs enter over
# the west channel, where their repeaters can sit on the way down to the top
# region. The prediction pins stay over fusion's own output pins.
set_io_pin_constraint -region "top:$west-$middle_west" -pin_names {
  fetch_valid fetch_addr
}
set_io_pin_constraint -region "top:$middle_west-$middle_east" -pin_names {
  pred_valid pred_taken pred_slot pred_snapshot
}
set_io_pin_constraint -region "bottom:$west-$east" -pin_names {
  redirect_valid redirect_addr redirect_hist
  update_valid update_ready update_addr update_hist update_branch update_taken update_snapshot
}
set_io_pin_constraint -region "left:$channel_south-$channel_north" -pin_names {
  scan_en scan_in scan_out
}
