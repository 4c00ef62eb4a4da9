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

# A pin placed by hand must lie on an M5 track and inside the die, or the
# detailed router finds no way into it (DRT-0421, then DRT-0255 on rst_n).
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
proc on_track {x} {
  set target [ord::microns_to_dbu $x]
  set nearest [lindex $::m5_tracks 0]
  foreach track $::m5_tracks {
    if {abs($track - $target) < abs($nearest - $target)} { set nearest $track }
  }
  return [ord::dbu_to_microns $nearest]
}
set pin_size {0.024 0.168}
set south_y [expr {[lindex $pin_size 1] / 2}]
set north_y [expr {[ord::dbu_to_microns [$die yMax]] - [lindex $pin_size 1] / 2}]

set centre [on_track [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]]
place_pin -pin_name clk -layer M5 -location [list $centre $south_y] -pin_size $pin_size

# The reset reaches all five partitions and has about 120 ps of wire to the
# upper banks, so it enters beside the clock and not wherever the pin
# placer puts it along the south edge.
place_pin -pin_name rst_n -layer M5 -location [list [on_track [expr {$centre - 2.0}]] $south_y] -pin_size $pin_size

# fetch_addr[5] feeds the banks on both sides, so it enters at the middle.
place_pin -pin_name {fetch_addr[5]} -layer M5 -location [list $centre $north_y] -pin_size $pin_size
# fetch_valid meets redirect_valid in the top region under fusion and the
# take then fans out to all four banks, so it enters at the middle too.
place_pin -pin_name fetch_valid -layer M5 -location [list [on_track [expr {$centre - 2.0}]] $north_y] -pin_size $pin_size

# Nothing of the top can stand over fusion, so the fetch inputs enter over
# the west channel, where their repeaters can sit on the way down to the top
# region.
set_io_pin_constraint -region "top:$west-$middle_west" -pin_names {
  fetch_addr
}

# Each prediction pin stands on the M5 track of the fusion pin that drives
# it, so that its net is one straight M5 wire across the core margin above
# fusion. Left to the pin placer, the pins lay beside fusion's, and the
# router jogged the nets through that 0.27 um margin on M3 and M4, with cut
# spacing misses and shorts to the fusion abstract.
foreach bterm [$block getBTerms] {
  if {![string match pred_* [$bterm getName]]} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_fusion"} { set driver $iterm }
  }
  if {$driver eq ""} { error "pins: [$bterm getName] is not wired to a u_fusion pin" }
  set x [ord::dbu_to_microns [[$driver getBBox] xCenter]]
  if {[on_track $x] != $x} { error "pins: the u_fusion pin of [$bterm getName] at $x um is off the M5 tracks" }
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $north_y] -pin_size $pin_size
}
set_io_pin_constraint -region "bottom:$west-$east" -pin_names {
  redirect_valid redirect_addr redirect_hist
  update_valid update_ready update_addr update_hist update_branch update_taken update_snapshot
}
# The scan pins keep 1 um from the banks' edges: a pin at the channel's north
# end stood 12 nm below u_seg_bank0 and broke M3 spacing with its
# abstract's obstruction (runs 076 to 087).
set_io_pin_constraint -region "left:[expr {$channel_south + 1.0}]-[expr {$channel_north - 1.0}]" -pin_names {
  scan_en scan_in scan_out
}
