# SYNTHESIS BUFFERS
# abc buffers a high-fanout net as a series chain of BUFx2 (redirect_valid
# passes four of them, about 200 ps). They are taken out here, and repair at
# placement buffers each net for its placed loads.
remove_buffers

# PARTITIONS BY QUERY
proc partitions {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

set banks [partitions seg_bank]
set fusion [partitions fusion]
if {[llength $banks] != 4 || [llength $fusion] != 1} {
  error "floorplan: [llength $banks] seg_bank and [llength $fusion] fusion instances, not 4 and 1"
}
set bank_master [[lindex $banks 0] getMaster]
set fusion_master [[lindex $fusion 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set fusion_width [ord::dbu_to_microns [$fusion_master getWidth]]
set fusion_height [ord::dbu_to_microns [$fusion_master getHeight]]

# OUTLINE
# Two bank columns and the middle column side by side, two banks and one
# channel high. The middle column is as wide as fusion, and the top region
# is what it leaves below fusion.
set width $die_width
set channel_x [expr {($width - $fusion_width - 2 * $bank_width) / 2}]
if {$channel_x < 2 * $row_halo_x || $channel_x > 10.0} {
  error [format "floorplan: bank-to-middle channels of %.3f um" $channel_x]
}
set middle_x [expr {$bank_width + $channel_x}]
set core_height [round_up [expr {2 * $bank_height + $channel_y}] 0.27]
set height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$height - $core_margin}]
# A strip of rows between fusion and the north edge holds the buffers of
# the pred_* ports, whose pins stand right above fusion's own output pins.
set port_strip 2.16
set region_height [expr {$core_height - $fusion_height - $port_strip}]
set region_need [expr {[std_cell_area] * (1 + $growth) / $utilization / $fusion_width}]
puts [format "floorplan: die %.3f x %.3f um, banks %.3f x %.3f, fusion %.3f x %.3f, channels %.3f um, top region %.1f um high (%.1f needed)" \
  $width $height $bank_width $bank_height $fusion_width $fusion_height $channel_x $region_height $region_need]
if {$region_height < $region_need} { error "floorplan: the top region is too low for the top's cells" }
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_margin $width $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# Banks in the corners, each with its pin edge toward the middle column.
# The upper banks are flipped so that their SRAM address and late-select
# pins, and fusion's lower edge, meet near the horizontal centre line.
set upper_y [expr {$core_top - $bank_height}]
set right_x [expr {$width - $bank_width}]
set placements [list \
  u_seg_bank0 0.0 $upper_y MX \
  u_seg_bank1 0.0 $core_margin R0 \
  u_seg_bank2 $right_x $upper_y R180 \
  u_seg_bank3 $right_x $core_margin MY \
  u_fusion $middle_x [expr {$core_top - $fusion_height - $port_strip}] R0]

# A block's pins must land on the top's tracks (M4 across, M5 up). The
# block moves toward the middle of the die by less than one pitch.
proc track_offset {inst layer_name} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set across [expr {$layer_name eq "M4"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set pin [$iterm getBBox]
        if {$across} {
          set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        return [list [expr {([lindex $tracks 0] - $centre) % $pitch}] $pitch]
      }
    }
  }
  return {0 0}
}

foreach {name x y orient} $placements {
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lassign [track_offset $inst M4] up pitch
  set dy [expr {$up && [$box yMin] + [$box yMax] > [ord::microns_to_dbu $height] ? $up - $pitch : $up}]
  lassign [track_offset $inst M5] right pitch
  set dx [expr {$right && [$box xMin] + [$box xMax] > [ord::microns_to_dbu $width] ? $right - $pitch : $right}]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
  $inst setPlacementStatus FIRM
}

# CHANNELS
# Soft blockages keep global placement out of the channels, so the top's
# logic gathers below fusion. Repair may still put repeaters there.
set lower_top [expr {$core_margin + $bank_height}]
foreach region [list \
  [list $bank_width $core_margin $middle_x $core_top] \
  [list [expr {$width - $middle_x}] $core_margin $right_x $core_top] \
  [list 0 $lower_top $bank_width $upper_y] \
  [list $right_x $lower_top $width $upper_y]] {
  create_blockage -region $region -soft
}

# PINS
source flow/havelock_bpu/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
