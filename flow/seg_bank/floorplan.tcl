# OUTLINE
# The macros stand on the south edge. The width gives the utilization
# target over the core less the macros, with the growth allowance.
set cell_area [std_cell_area]
set macro_total [macro_area]
set core_height [expr {$die_height - 2 * $core_margin}]
set width [round_up [expr {($macro_total + $cell_area * (1 + $growth) / $utilization) / $core_height}] 0.432]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um" $cell_area $macro_total $width $die_height]
initialize_floorplan -die_area "0 0 $width $die_height" -core_area "0 $core_margin $width [expr {$die_height - $core_margin}]" -site $site
source $platform/openRoad/make_tracks.tcl

# COLUMNS
# West to east: T_E, T column, T_O and NT_E back to back, NT column, NT_O,
# east strip. Each E and O pair faces its column with its pins.
set macro_width 16.72
set logic [expr {$width - 4 * $macro_width}]
lassign $column_shares t_share nt_share
set t_column [round_up [expr {$logic * $t_share}] 0.432]
set nt_column [round_up [expr {$logic * $nt_share}] 0.432]
set east_strip [expr {$logic - $t_column - $nt_column}]
foreach {name value} [list "T column" $t_column "NT column" $nt_column "east strip" $east_strip] {
  if {$value < $min_column} { error "floorplan: $name of $value um is under $min_column um and would get no taps" }
}
puts [format "floorplan: T column %.3f, NT column %.3f, east strip %.3f um" $t_column $nt_column $east_strip]

# MACROS
proc bank_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: [llength $found] fakeram_256x128 instances match $pattern" }
  return [lindex $found 0]
}

set t_even_x 0.0
set t_odd_x [expr {$macro_width + $t_column}]
set nt_even_x [expr {$t_odd_x + $macro_width}]
set nt_odd_x [expr {$nt_even_x + $macro_width + $nt_column}]
set placements [list \
  *u_t_even* $t_even_x MY \
  *u_t_odd* $t_odd_x R0 \
  *u_nt_even* $nt_even_x MY \
  *u_nt_odd* $nt_odd_x R0]
foreach {pattern x orient} $placements {
  set inst [bank_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PIN EDGE KEEP-OUTS
# A soft blockage along each pin edge keeps global placement out, so the
# SRAM input hold buffers that repair adds later can sit beside their pins.
foreach edge [list [expr {$macro_width}] $t_odd_x [expr {$nt_even_x + $macro_width}] $nt_odd_x] side {east west east west} {
  if {$side eq "east"} {
    set region [list $edge $macro_y [expr {$edge + $pin_edge_keepout}] [expr {$macro_y + $macro_height}]]
  } else {
    set region [list [expr {$edge - $pin_edge_keepout}] $macro_y $edge [expr {$macro_y + $macro_height}]]
  }
  create_blockage -region $region -soft
}

# PINS
source flow/seg_bank/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
