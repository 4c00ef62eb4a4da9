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
# The fusion macros lie along the north edge and face the column between
# them. The choice macros stand below them at the sides and face the middle.
# The band below holds the late select next to the bank pins on the west and
# east edges and to the top region under the south edge.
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
set fusion_y [expr {floor(($height - $core_margin - $fusion_macro_height) / 0.048) * 0.048}]
set choice_y [expr {$fusion_y - $choice_macro_height}]
set column [expr {$width - 2 * $fusion_macro_width}]
if {$column < $min_column} { error "floorplan: fusion column of $column um is under $min_column um" }
puts [format "floorplan: fusion column %.3f um, lower band %.3f um" $column $choice_y]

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

# PINS
source flow/fusion/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
