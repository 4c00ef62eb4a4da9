# ECO ON THE ROUTED DATABASE
# Repair on the extracted wires after detailed routing: a buffer at each
# port that reaches logic without one, slew and capacitance repair, setup
# repair and hold repair. Cells that the edits leave alone stay where they
# are, and only the nets that the edits touch get a new global route. The result
# is 6_3_eco.odb, which the final stage reads where the level's NAME_ECO is
# 1 (Makefile).
source flow/common/load.tcl
source flow/common/backend.tcl
if {[file exists flow/$level/routing.tcl]} { source flow/$level/routing.tcl }
if {[file exists flow/$level/detail.tcl]} { source flow/$level/detail.tcl }
foreach {name value} {
  eco_port_buffer BUFx4f_ASAP7_75t_R
  eco_setup_margin_ps 0
  eco_slew_margin 10
  eco_incremental 1
} {
  if {![info exists ::$name]} { set ::$name $value }
}
read_db $out/6_2_route.odb
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set block [ord::get_db_block]

set_route_layers

# EXTRACTED PARASITICS
# The routed wires are extracted once and read for each corner. A net that
# the repair creates or changes has no wire parasitics until the final stage
# extracts it (OpenROAD warns EST-0027), so repair sees it lighter than it is.
file mkdir $out/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco/6_2_route.spef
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

# GUIDES
# The global router starts from the guides that the detailed route
# followed, and only the nets that the edits touch get new ones, so every
# other net keeps its wires and its timing. A level whose incremental route
# stops on congestion that a whole route clears sets eco_incremental to 0
# in its routing.tcl, and every net then gets a new guide.
if {$eco_incremental} { global_route -start_incremental }

# SNAPSHOT
# Each instance's master, place and nets before the edits.
proc eco_snapshot {block} {
  set insts {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $insts
}
# A swap to another threshold flavour keeps the cell's outline and pins,
# so it keeps the wires too.
proc eco_footprint {state} {
  lassign $state master location orient
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] $location $orient]
}
set before_insts [eco_snapshot $block]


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
  set name [$bterm getName]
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
# Repair sees no wire on the nets that it makes (EST-0027), and the re-route
# lengthens some wires, so slew is repaired eco_slew_margin percent below
# the limit: seg_bank's ECO in run 076 left 12 pins 0.1 to 1.8% over 320 ps
# at FF, and none with a margin of 10 (run 077). Gate cloning, tried in the
# same trial, gained no setup and stays off.
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_last_gasp -skip_gate_cloning -skip_buffer_removal \
  -repair_tns $route_repair_tns -max_iterations $repair_iterations
# The hold cells are offered to hold repair alone. Slew repair, which sees
# no parasitics on the nets it makes, took HB1xp67 for a long wire at the
# top (29.5 fF, 700 ps of slew after routing).
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -skip_buffer_removal

# PLACEMENT
# Only new and resized cells move: the others are locked around the
# legaliser and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  if {[lindex [eco_footprint [dict get $before_insts $name]] 0] ne $master} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net gets a new guide where a cell on it is new, gone, moved or resized
# to another outline. A swap to another threshold flavour keeps it.
set touched {}
set after_insts [eco_snapshot $block]
dict for {name state} $before_insts {
  if {[dict exists $after_insts $name] && [eco_footprint $state] eq [eco_footprint [dict get $after_insts $name]]} continue
  foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
}
dict for {name state} $after_insts {
  if {[dict exists $before_insts $name] && [eco_footprint [dict get $before_insts $name]] eq [eco_footprint $state]} continue
  foreach net_name [lindex $state 3] { dict set touched $net_name 1 }
}

# The detailed router routes every net of the block from its guide and
# does not take over the wires that a net still has: with only the touched
# nets' wires removed, its first pass on seg_bank stood at 358,058
# violations. So every signal wire goes, and the other nets are routed
# again along their old guides, which the first route had followed.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: [dict size $touched] nets touched by the edits; $rerouted nets routed again"

# GLOBAL ROUTE
file delete -force $out/reports/eco_congestion.rpt
if {$eco_incremental} {
  global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
} else {
  global_route -congestion_report_file $out/reports/eco_congestion.rpt
}
global_connect

# DETAILED ROUTE
# As many passes as the level's own detailed route.
set_thread_count 8
detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/eco_drc.rpt -verbose 1
set_thread_count 4

check_supply {VDD VSS}
write_db $out/6_3_eco.odb
