# OUTLINE
# The macros stand on the south edge. The width gives the utilization
# target over the core less the macros, with the growth allowance. The core
# stops short of the east edge by the pin strip, which holds no rows.
set cell_area [std_cell_area]
set macro_total [macro_area]
set core_height [expr {$die_height - 2 * $core_margin}]
set width [round_up [expr {($macro_total + $cell_area * (1 + $growth) / $utilization) / $core_height}] 0.432]
set core_east [expr {$width - $pin_strip}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, core east edge %.3f um" \
  $cell_area $macro_total $width $die_height $core_east]
initialize_floorplan -die_area "0 0 $width $die_height" -core_area "0 $core_margin $core_east [expr {$die_height - $core_margin}]" -site $site
source $platform/openRoad/make_tracks.tcl

# COLUMNS
# West to east: T_E, E column, NT_E and T_O back to back, O column, NT_O,
# pin strip. Each interleave's lane of the table unit holds the T and NT
# halves of its rows, so its two macros face the column that holds it. The
# O column, which faces the pins across NT_O, also takes the row buffer,
# the late select and the port registers, so that only port nets cross
# NT_O and only the E lane's nets cross NT_E and T_O.
set macro_width 16.72
set logic [expr {$core_east - 4 * $macro_width}]
set e_column [round_up [expr {$logic * $e_share}] 0.432]
set o_column [expr {$logic - $e_column}]
foreach {name value} [list "E column" $e_column "O column" $o_column] {
  if {$value < $min_column} { error "floorplan: $name of $value um is under $min_column um and would get no taps" }
}
puts [format "floorplan: E column %.3f, O column %.3f, pin strip %.3f um" $e_column $o_column $pin_strip]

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
set nt_even_x [expr {$macro_width + $e_column}]
set t_odd_x [expr {$nt_even_x + $macro_width}]
set nt_odd_x [expr {$core_east - $macro_width}]
set placements [list \
  *u_t_even* $t_even_x MY \
  *u_nt_even* $nt_even_x R0 \
  *u_t_odd* $t_odd_x MY \
  *u_nt_odd* $nt_odd_x R0]
foreach {pattern x orient} $placements {
  set inst [bank_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PIN EDGE KEEP-OUTS
# A soft blockage along each pin edge keeps global placement out, so the
# SRAM input hold buffers that repair adds later can sit beside their pins.
foreach edge [list $macro_width $nt_even_x [expr {$t_odd_x + $macro_width}] $nt_odd_x] side {east west east west} {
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

# NETLIST REPAIR
# abc takes every input as arriving at the clock edge, so it maps the cones
# behind the late index, history and reset inputs for area. A timing repair
# against the SDC sizes them up before placement. The 100 ps margin stands
# for the wire that placement adds to those paths, and the outline above
# is still sized from the synthesized area.
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set_dont_use $place_dont_use
source flow/common/backend.tcl
set firm [firm_masters]
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -setup_margin 100 -repair_tns 100
narrow_firm $firm floorplan
