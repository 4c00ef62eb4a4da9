# ECO ON THE ROUTED DATABASE
# Repair on the extracted wires after detailed routing: a buffer at each
# port that reaches logic without one, slew and capacitance repair, setup
# repair and hold repair. Cells that the edits leave alone stay where they
# are and keep their wires. Only the nets whose pins the edits changed or
# moved lose their wires and are routed again, globally and in detail. The
# result is 6_3_eco.odb, which the final stage reads where the level's
# NAME_ECO is 1, the default (Makefile).
source flow/common/load.tcl
source flow/common/backend.tcl
if {[file exists flow/$level/routing.tcl]} { source flow/$level/routing.tcl }
if {[file exists flow/$level/detail.tcl]} { source flow/$level/detail.tcl }
foreach {name value} {
  eco_port_buffer BUFx4f_ASAP7_75t_R
  eco_setup_margin_ps 0
  eco_setup_buffering 1
  eco_setup_repair 1
  eco_slew_margin 10
  eco_access_margin_um 0.04
  eco_access_pins 8
} {
  if {![info exists ::$name]} { set ::$name $value }
}
if {![info exists ::eco_hold_margin_ps]} { set ::eco_hold_margin_ps $hold_margin_ps }
read_db $out/6_2_route.odb
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set block [ord::get_db_block]

set_route_layers

# PARASITICS
# Extraction rewrites every wire of the block into its own order and drops
# the router's patches (41,180 on seg_bank). Read back, such wires broke
# the rules everywhere, so each wire is kept in its net's global wire during
# extraction and put back after it.
file mkdir $out/eco
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getGlobalWire] ne "NULL"} { error "eco: net [$net getName] already has a global wire" }
  [odb::dbWire_create $net 1] append [$net getWire]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco/6_2_route.spef
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  [odb::dbWire_create $net] append $copy
  odb::dbWire_destroy $copy
}

# Every net first gets the placement estimate, and the extracted wires then
# replace it on every net that has wires. A net that repair makes or
# changes is estimated again from its pins, so later repair steps see a
# wire on it, where without an estimate (EST-0027) they saw none.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $out/eco/6_2_route.spef }

# CONSTRAINTS
# Read after the parasitics: the port delays count from the register whose
# clock arrival is the mean when the SDC is read, and without the clock
# wires' parasitics that register was 65 ps late at SS on seg_bank.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_wire_rc -clock -layer M5
set_dont_use $place_dont_use
puts "eco: before [timing_line]"

# The global router starts from the guides that the detailed route
# followed. Repair needs it running: without it, setup repair stopped on
# seg_bank with EST-0104 (inconsistent parasitics state), and on fusion in
# the global router's callback (signal 11).
global_route -start_incremental

# Fixed cells (port buffers and the like) keep their own width through the
# repairs, as at the stages before.
set firm [firm_masters]

# SNAPSHOT
# Each net's pins with the outline, place and orientation of their cells.
# A swap to another threshold flavour keeps the cell's outline and pins,
# so it keeps the wires too.
proc outline {master} { return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}] }
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [outline [$inst getMaster]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set pins_before [net_pins $block]
set outlines_before {}
foreach inst [$block getInsts] { dict set outlines_before [$inst getName] [outline [$inst getMaster]] }

# PORT BUFFERS
# A port reaches logic without a buffer when an input's net has a load other
# than one buffer, or an output's net has a driver that is not a buffer or
# any load besides the port. Clock ports and nets that no cell drives or
# loads are left alone.
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cell] == 0} { return 0 }
  return [[lindex $cell 0] is_buffer]
}
# A port buffer starts at the point of a row nearest to its port: at the
# top, most ports lie over a partition, where no row is.
proc port_location {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set px [expr {min(max($x, [$rbox xMin]), [$rbox xMax])}]
    set py [expr {min(max($y, [$rbox yMin]), [$rbox yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}]]
}
set clock_port_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_port_names [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_port_names} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  # A port whose pin lies farther than port_buffer_reach from any row keeps
  # its net, as at placement.
  set location [port_location $bterm]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {abs([lindex $location 0] - ([$box xMin] + [$box xMax]) / 2.0 / $dbu) \
    + abs([lindex $location 1] - ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
  if {[info exists port_buffer_reach] && $reach > $port_buffer_reach} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
    insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] \
      -location $location -buffer_name eco_port_buffer_$port_buffers
    incr port_buffers
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver {}
    set loads {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ([llength $loads] == 0 && [is_buffer [$driver getInst]])} continue
    # The driver's other loads keep the driver's net, and the port gets a
    # net of its own behind the new buffer.
    insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] \
      -location $location -buffer_name eco_port_buffer_$port_buffers
    incr port_buffers
    # The buffer now drives the port and the old loads: the loads go back
    # to the driver's side.
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [$driver getNet]
    }
  }
}
puts "eco: $port_buffers port buffers"

# REPAIR
# The re-route lengthens some wires, so slew is repaired eco_slew_margin
# percent below the limit: seg_bank's ECO in run 076 left 12 pins 0.1 to
# 1.8% over 320 ps at FF, and none with a margin of 10 (run 077). Gate
# cloning, tried in the same trial, gained no setup and stays off.
# As at placement, scan_en is freed for design-rule repair, which leaves a
# net under case analysis alone: seg_bank's scan-enable trees otherwise kept
# 29 pins over the slew limit after the ECO's route.
set scan_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis [dict get {func 0 shift 1} $scan_mode] [get_ports scan_en]
set setup_options {}
if {!$eco_setup_buffering} { lappend setup_options -skip_buffering }
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_last_gasp -skip_gate_cloning -skip_buffer_removal \
    -repair_tns $route_repair_tns -max_iterations $repair_iterations {*}$setup_options
}
# The hold cells are offered to hold repair alone. Slew repair, which saw
# no parasitics on the nets it made, took HB1xp67 for a long wire at the
# top (29.5 fF, 700 ps of slew after routing).
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent -skip_buffer_removal

# HOLD ENDPOINTS LEFT
# Hold repair leaves an endpoint whose path shares a net with setup-critical
# loads (RSZ-0064): seg_bank's fetch_valid into lookup_valid stayed at
# -6.6 ps at FF. Each such data pin gets a hold cell of its own, sized up
# while its hold is short and its setup slack holds.
set hold_sizes [lmap size {1 2 3 4} { format HB%sxp67_ASAP7_75t_R $size }]
set mended 0
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $eco_hold_margin_ps} continue
  set name [get_full_name $pin]
  insert_buffer -buffer_cell [lindex $hold_sizes 0] -load_pins $pin -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  # insert_buffer adds a number to the name, so the cell is found as the
  # new driver of the pin.
  set cell NULL
  foreach iterm [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
  }
  if {$cell eq "NULL" || ![string match HB* [[$cell getMaster] getName]]} { error "eco: no hold cell on $name" }
  foreach size [lrange $hold_sizes 1 end] {
    if {[get_property [get_pins $name] slack_min] >= $eco_hold_margin_ps} break
    set previous [[$cell getMaster] getName]
    replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$size] 0]
    if {[get_property [get_pins $name] slack_max] < 0} {
      replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$previous] 0]
      break
    }
  }
  puts [format "eco: hold cell %s on %s, hold %.1f ps, setup %.1f ps" [[$cell getMaster] getName] $name \
    [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
  incr mended
}
narrow_firm $firm eco
puts "eco: repaired [timing_line]"

# PLACEMENT
# Only new and resized cells move: the others are locked around the
# legaliser and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $outlines_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $outlines_before $name] ne [outline [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net loses its wires where a pin on it is new, gone, swapped, moved or
# resized to another outline.
set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  dict set touched $name 1
}

# Kept wires are routed again in two more cases. A wire on M1 or M2 over a
# new or moved cell meets its pins, and without a guide the router could
# not clear it: seg_bank's ECO ended with shorts between such wires and the
# nets of new hold buffers. And a wire that crosses a line of the global
# route's grid on a cell pin within eco_access_margin_um of the pin's access
# point stopped the router with DRT-1231 (a pin without an access point),
# on an SDFHx1 SE pin 9 nm and a D pin 3 nm from a line on seg_bank, on
# nets that no edit touched. The routing windows end on those lines, and a
# window that holds the wire on the pin but not the access point cannot
# take the pin. The route script handles the rest of such stops.
proc wire_pieces {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last eq ""} { set last $point }
      lappend pieces [list [[$decoder getLayer] getName] {*}$last {*}$point]
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} { set via [$decoder getTechVia] } else { set via [$decoder getVia] }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { lappend pieces [list [$layer getName] {*}$point {*}$point] }
      set last $point
    }
  }
  return $pieces
}
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 { set rect [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MX { set rect [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
        MY { set rect [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
        R180 { set rect [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
        default { error "eco: orientation [$inst getOrient] of [$inst getName]" }
      }
      lappend rects [list [$layer getName] {*}$rect]
    }
  }
  return $rects
}
proc nearest_line {lines value} {
  set index [lsearch -integer -sorted -bisect $lines $value]
  set best [lindex $lines [expr {max($index, 0)}]]
  set next [lindex $lines [expr {$index + 1}]]
  if {$next ne "" && abs($next - $value) < abs($best - $value)} { set best $next }
  return $best
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

# Outlines of new and moved cells, by grid cell
set cell_boxes {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $outlines_before $name] && [dict get $outlines_before $name] eq [outline [$inst getMaster]]} continue
  incr changed_cells
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set gx [expr {[$box xMin] / $step}]} {$gx <= [$box xMax] / $step} {incr gx} {
    for {set gy [expr {[$box yMin] / $step}]} {$gy <= [$box yMax] / $step} {incr gy} { dict lappend cell_boxes "$gx $gy" $outline }
  }
}

set margin [expr {round($eco_access_margin_um * [$block getDbUnitsPerMicron])}]
set covering {}
set edge_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set pieces [wire_pieces [$net getWire]]
  foreach piece $pieces {
    lassign $piece layer ax ay bx by
    if {$layer ni {M1 M2}} continue
    set box [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    for {set gx [expr {[lindex $box 0] / $step}]} {$gx <= [lindex $box 2] / $step} {incr gx} {
      for {set gy [expr {[lindex $box 1] / $step}]} {$gy <= [lindex $box 3] / $step} {incr gy} {
        if {![dict exists $cell_boxes "$gx $gy"]} continue
        foreach outline [dict get $cell_boxes "$gx $gy"] {
          if {[overlaps $box $outline]} { dict set covering [$net getName] 1 }
        }
      }
    }
    if {[dict exists $covering [$net getName]]} break
  }
  if {[dict exists $covering [$net getName]]} continue
  # A wide tree routed again around the kept wires comes out longer: three
  # scan-enable nets of 55 to 73 pins on seg_bank ended 17 to 21% over the
  # slew limit. Such nets keep their wires, and a stop on one of them is
  # handled by the route script.
  if {[llength [$net getITerms]] > $eco_access_pins} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] left bottom
    foreach access [$iterm getPrefAccessPoints] {
      lassign [$access getPoint] x y
      set x [expr {$left + $x}]
      set y [expr {$bottom + $y}]
      set line_x [nearest_line $grid_x $x]
      set line_y [nearest_line $grid_y $y]
      set near_x [expr {abs($line_x - $x) <= $margin}]
      set near_y [expr {abs($line_y - $y) <= $margin}]
      if {!$near_x && !$near_y} continue
      foreach rect [pin_rects $iterm] {
        lassign $rect layer x0 y0 x1 y1
        foreach piece $pieces {
          lassign $piece piece_layer ax ay bx by
          if {$piece_layer ne $layer} continue
          set lx [expr {max(min($ax, $bx), $x0)}]
          set hx [expr {min(max($ax, $bx), $x1)}]
          set ly [expr {max(min($ay, $by), $y0)}]
          set hy [expr {min(max($ay, $by), $y1)}]
          if {$lx > $hx || $ly > $hy} continue
          if {($near_x && $lx <= $line_x && $line_x <= $hx) || ($near_y && $ly <= $line_y && $line_y <= $hy)} {
            dict set edge_nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
}
dict for {name pin} $edge_nets { puts "eco: wire of $name crosses a grid line beside the access point of $pin" }

set rerouted 0
foreach name [concat [dict keys $touched] [dict keys $covering] [dict keys $edge_nets]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: [dict size $touched] nets touched by the edits, [dict size $covering] over $changed_cells new or moved\
  cells, [dict size $edge_nets] beside an access point; $rerouted wires removed"

# GLOBAL ROUTE
# Congestion is allowed, and the router's table in the log shows what is
# left: fusion's incremental route stopped on one overflow on M3
# (GRT-0116), which the detailed router can take.
global_route -end_incremental -allow_congestion -verbose
global_connect

write_db $out/eco/6_3_edit.odb
