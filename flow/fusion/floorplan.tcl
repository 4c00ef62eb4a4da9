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
# their data pins is the longest path of the partition. They are flipped
# upside down, so that their address, enable and clock pins lie at the
# column foot beside the read index, and their 512 read data pins at the
# head of the column under the fusion entries in the band. Upright, the
# read data left from the column foot and climbed the whole column, and the
# detailed route left most of its violations there. The choice macros,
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
set fusion_y [expr {ceil($core_margin / 0.048) * 0.048}]
set choice_y [expr {floor(($height - $core_margin - $choice_macro_height) / 0.048) * 0.048}]
set column [expr {$width - 2 * $fusion_macro_width}]
if {$column < $min_column} { error "floorplan: fusion column of $column um is under $min_column um" }
puts [format "floorplan: fusion column %.3f um, band %.3f to %.3f um" $column [expr {$fusion_y + $fusion_macro_height}] $choice_y]

# Each macro moves up onto the M4 tracks (48 nm apart from the die origin),
# which its pins must lie on. A flipped fusion macro moves 24 nm.
proc m4_track_shift {inst} {
  set tracks [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    return [expr {([lindex $tracks 0] - ([$box yMin] + [$box yMax]) / 2) % $pitch}]
  }
  error "floorplan: [$inst getName] has no signal pin"
}

set placements [list \
  fakeram7_64x256 *u_fusion_even* 0.0 $fusion_y R180 \
  fakeram7_64x256 *u_fusion_odd* [expr {$width - $fusion_macro_width}] $fusion_y MX \
  fakeram_256x64 *u_choice_even* 0.0 $choice_y MY \
  fakeram_256x64 *u_choice_odd* [expr {$width - $choice_macro_width}] $choice_y R0]
foreach {master pattern x y orient} $placements {
  set inst [fusion_macro $master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] placed_x placed_y
  $inst setLocation $placed_x [expr {$placed_y + [m4_track_shift $inst]}]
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

# FIXED REGISTERS
# A few groups of registers are placed here and fixed, where their late
# inputs or their outputs are. Left to the placer, each went toward the
# registers or macros that load it and pulled a late cone along:
#
# * The registers of the late select sit in the band where the bank selects
#   enter. The prediction registers had gone to their pins on the north edge,
#   which have 476 ps to spare, the choice entries and picks to the choice
#   macros and the fusion entries toward the fusion macros.
# * The per-set histories, the fusion unit's tag and row addresses and the
#   done and idle registers sit at the foot of the column, under the pins of
#   the read index and the reports. The histories had gone to the west end of
#   the band, 110 um from lookup_set, and the index compares to the middle of
#   the band.
#
# The rows in the column are cut for the macros first, so that the registers
# there lie in rows that keep their cut. Every block stays clear of the tap
# columns and leaves room at both pin edges of the column.
#
# The column registers take every other row and leave the rows between to
# their own next-state and select logic. Packed solid, the 512 histories
# pushed that logic to the block's north edge, where it met the tag and row
# registers and the pin nets, and the router left its violations there.
proc fix_registers {pattern x y columns {row_step 1}} {
  set block [ord::get_db_block]
  set row_site [[lindex [$block getRows] 0] getSite]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend registers [list [$inst getName] $inst]
    }
  }
  if {![llength $registers]} { error "floorplan: no register matches $pattern" }

  set left [expr {int(ceil([ord::microns_to_dbu $x] / double([$row_site getWidth]))) * [$row_site getWidth]}]
  set bottom [ord::microns_to_dbu $y]
  set index 0
  foreach pair [lsort -dictionary -index 0 $registers] {
    set inst [lindex $pair 1]
    set inst_x [expr {$left + ($index % $columns) * [[$inst getMaster] getWidth]}]
    set inst_y [expr {$bottom + ($index / $columns) * $row_step * [$row_site getHeight]}]
    set orient ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $inst_y} { set orient [$row getOrient] }
    }
    if {$orient eq ""} { error "floorplan: no row starts at [ord::dbu_to_microns $inst_y] um" }
    $inst setOrient $orient
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "floorplan: %d registers %s fixed from %.3f, %.3f um" $index $pattern [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]]
  return [expr {$bottom + (($index + $columns - 1) / $columns) * $row_step * [$row_site getHeight]}]
}

cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

set band_row [expr {$core_margin + 0.27 * ceil(($fusion_y + $fusion_macro_height + 1.0 - $core_margin) / 0.27)}]
set next_row [fix_registers u_select.pred_* [expr {$width / 2 + 1.2}] $band_row 6]
set next_row [fix_registers u_row_buffer.entry_choice* [expr {$width / 2 + 1.2}] [ord::dbu_to_microns $next_row] 6]
fix_registers u_row_buffer.g_entry*choice_part* [expr {$width / 2 + 1.2}] [ord::dbu_to_microns $next_row] 6
fix_registers u_row_buffer.g_entry*fusion_part* [expr {$width / 2 - 23.0}] $band_row 16

set column_x [expr {$width / 2 - 8.9}]
set next_row [fix_registers u_set_history.* $column_x [expr {$core_margin + 0.27}] 12 2]
set next_row [fix_registers u_fusion_unit.tag_index* $column_x [ord::dbu_to_microns $next_row] 12 2]
set next_row [fix_registers u_fusion_unit.lane*row_addr* $column_x [ord::dbu_to_microns $next_row] 12 2]
fix_registers train_done* $column_x [ord::dbu_to_microns $next_row] 12
# train_idle leaves from its register, about 28 um above its pin at the
# column foot, and a fixed register keeps its size through repair. SDFHx1
# took 107 ps at SS to drive that wire (-14.6 ps on the output in the ECO
# trial on run 095), so the register is fixed as SDFHx4.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match train_idle* [$inst getName]] || ![regexp {^SDFHx1(_ASAP7_75t_[A-Z]+)$} $master -> flavour]} continue
  $inst swapMaster [[ord::get_db] findMaster SDFHx4$flavour]
}
fix_registers train_idle* [expr {$column_x + 8 * 1.35}] [ord::dbu_to_microns $next_row] 1

# PINS
source flow/fusion/pins.tcl


# NETLIST REPAIR
# abc takes every input as arriving at the clock edge, so it maps the cones
# behind the read index, the bank selects, the lanes and the reset for area.
# A timing repair against the SDC sizes them up before placement. The 100 ps
# margin stands for the wire that placement adds to those paths, and the
# outline above is still sized from the synthesized area.
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set_dont_use $place_dont_use
source flow/common/backend.tcl
set firm [firm_masters]
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -setup_margin 100 -repair_tns 100
narrow_firm $firm floorplan
