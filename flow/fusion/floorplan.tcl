# OUTLINE
# The width is fixed, and the height gives the utilization target over the
# core less the macros, with the growth allowance.
set cell_area [std_cell_area]
set macro_total [macro_area]
set width $fusion_width
set height [round_up [expr {($macro_total + $cell_area * (1 + $growth) / $utilization) / $width + 2 * $core_margin}] 2.16]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" $cell_area $macro_total $width $height]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_margin $width [expr {$height - $core_margin}]" -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS
# The fusion macros lie along the south edge and face the column between
# them, under the read index and command pins from the top region, because
# the read index through the set select and the table unit's compares to
# their data pins is the longest path of the partition. The choice macros,
# whose read index has no set select, stand along the north edge at the
# sides and face the middle. The band between holds the late select next to
# the bank pins on the west and east edges.
proc fusion_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] $master instances match $pattern" }
  return [lindex $found 0]
}

set fusion_macro_width 33.25
set fusion_macro_height 46.8
set choice_macro_width 16.72
set choice_macro_height 42.0
# The macros keep their M4 pins on the tracks, 48 nm apart from the die origin.
set fusion_y [expr {ceil($core_margin / 0.048) * 0.048}]
set choice_y [expr {floor(($height - $core_margin - $choice_macro_height) / 0.048) * 0.048}]
set column [expr {$width - 2 * $fusion_macro_width}]
if {$column < $min_column} { error "floorplan: fusion column of $column um is under $min_column um" }
puts [format "floorplan: fusion column %.3f um, band %.3f to %.3f um" $column [expr {$fusion_y + $fusion_macro_height}] $choice_y]

set placements [list \
  fakeram7_64x256 *u_fusion_even* 0.0 $fusion_y MY \
  fakeram7_64x256 *u_fusion_odd* [expr {$width - $fusion_macro_width}] $fusion_y R0 \
  fakeram_256x64 *u_choice_even* 0.0 $choice_y MY \
  fakeram_256x64 *u_choice_odd* [expr {$width - $choice_macro_width}] $choice_y R0]
foreach {master pattern x y orient} $placements {
  set inst [fusion_macro $master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PIN EDGE KEEP-OUTS
# A soft blockage along each pin edge keeps global placement out, so the
# SRAM input hold buffers that repair adds later can sit beside their pins.
set edges [list \
  $fusion_macro_width $fusion_y $fusion_macro_height east \
  [expr {$width - $fusion_macro_width}] $fusion_y $fusion_macro_height west \
  $choice_macro_width $choice_y $choice_macro_height east \
  [expr {$width - $choice_macro_width}] $choice_y $choice_macro_height west]
foreach {edge y tall side} $edges {
  if {$side eq "east"} {
    create_blockage -region [list $edge $y [expr {$edge + $pin_edge_keepout}] [expr {$y + $tall}]] -soft
  } else {
    create_blockage -region [list [expr {$edge - $pin_edge_keepout}] $y $edge [expr {$y + $tall}]] -soft
  }
}

# PREDICTION REGISTERS
# The prediction registers are placed here and fixed, in the band next to
# the late select that loads them. Left to the placer, they went to their
# pins on the north edge, which have 476 ps to spare, and pulled the late
# select and lookup_taken north with them. The block starts clear of the tap
# column in the middle, in rows that no macro cuts.
set block [ord::get_db_block]
set row_site [[lindex [$block getRows] 0] getSite]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_select.pred_* [$inst getName]]} {
    lappend registers [list [$inst getName] $inst]
  }
}
if {![llength $registers]} { error "floorplan: no prediction register found" }

set register_columns 6
set register_x [expr {int(ceil([ord::microns_to_dbu [expr {$width / 2 + 1.2}]] / double([$row_site getWidth]))) * [$row_site getWidth]}]
set register_y [ord::microns_to_dbu [expr {$core_margin + 0.27 * ceil(($fusion_y + $fusion_macro_height + 1.0 - $core_margin) / 0.27)}]]
set index 0
foreach pair [lsort -dictionary -index 0 $registers] {
  set inst [lindex $pair 1]
  set x [expr {$register_x + ($index % $register_columns) * [[$inst getMaster] getWidth]}]
  set y [expr {$register_y + ($index / $register_columns) * [$row_site getHeight]}]
  set orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient] }
  }
  if {$orient eq ""} { error "floorplan: no row starts at [ord::dbu_to_microns $y] um" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "floorplan: %d prediction registers fixed from %.3f, %.3f um" $index [ord::dbu_to_microns $register_x] [ord::dbu_to_microns $register_y]]

# PINS
source flow/fusion/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

