# BACK-END DEFAULTS
# A level's settings may set any of these first.
foreach {name value} {
  cts_root_buffer BUFx12f_ASAP7_75t_L
  cts_buffers {BUFx12f_ASAP7_75t_L}
  cts_options {-sink_clustering_enable -repair_clock_nets}
  cts_hung_macros {fakeram*}
  cts_hung_offsets {}
  cts_repair_tns 2
  repair_iterations 1000
  hold_margin_ps 5
  hold_buffer_percent 20
  route_layers {M1 M6}
  signal_min_layer M2
  clock_min_layer M4
  route_adjustment 0.2
  route_repair_tns 2
  route_end_iteration 64
  block_gds {}
} {
  if {![info exists ::$name]} { set ::$name $value }
}

# Setup repair after the tree takes a small share of the failing endpoints,
# stops after repair_iterations moves and clones no gates. On fusion, with
# over 4,000 failing endpoints and its clock gates at the top of the list,
# a pass over a tenth of them ran for over 50 minutes.

# The filler placer needs fill cells of every flavour that the rows hold.
if {![info exists fill_cells]} {
  set fill_cells {}
  foreach vt $place_vt {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
  }
}

# The hold buffers are xp67 cells, which the placement list bars.
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# CLOCK ARRIVALS
# Offset of a pin's clock arrival from the registers' mean, in ps, at each
# corner, or nothing when no clock reaches it. The slack query brings the
# arrivals up to date after an edit.
proc clock_offsets {pin_name means} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return {} }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} { return {} }
  set offsets {}
  dict for {corner time} [dict get $arrivals clk] {
    dict set offsets $corner [expr {1e12 * ($time - [dict get $means $corner])}]
  }
  return $offsets
}

# Mean arrival at the registers (the insertion delay), their spread, and the
# offset of every macro clock pin from that mean, at each corner.
proc report_clock_arrivals {path} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} { error "report_clock_arrivals: clk is not propagated" }
  set lines {}
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
    lappend lines [format "insertion_%s_ps %.1f" [string tolower $corner] [expr {1e12 * $mean}]]
    lappend lines [format "register_spread_%s_ps %.1f" [string tolower $corner] \
      [expr {1e12 * ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]]
  }
  lappend lines "registers [dict size $pins]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {clk CLK}} continue
      set offsets [clock_offsets [$inst getName]/$pin_name $means]
      if {![dict size $offsets]} {
        lappend lines "macro [$inst getName]/$pin_name unclocked"
        continue
      }
      set text {}
      dict for {corner offset} $offsets { lappend text [format "%s %+.1f" $corner $offset] }
      lappend lines "macro [$inst getName]/$pin_name [join $text {, }] ps from the mean"
    }
  }
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# ROUTING LAYERS
# The layers and the global router's per-layer adjustments of the level.
proc set_route_layers {} {
  set top_layer [lindex $::route_layers 1]
  set_routing_layers -signal $::signal_min_layer-$top_layer -clock $::clock_min_layer-$top_layer
  if {[llength $::route_adjustment] == 1} {
    set_global_routing_layer_adjustment $::signal_min_layer-$top_layer $::route_adjustment
  } else {
    foreach {layer adjustment} $::route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
  }
}

# TIMING SUMMARY
proc timing_line {} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
  return [format "setup_wns_ss_ps %.1f setup_tns_ss_ps %.1f hold_wns_ff_ps %.1f" $setup $tns $hold]
}

# FIXED CELLS
# Cells that the floorplan fixed (FIRM) abut their neighbours. Repair may
# swap their threshold flavour, but a wider master would overlap: two fixed
# train_done registers of fusion came back as SDFHx4 and the legaliser
# stopped (DPL-0033). Such a resize is taken back to the cell's own size in
# the flavour that repair chose.
proc firm_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { dict set masters [$inst getName] [$inst getMaster] }
  }
  return $masters
}

proc narrow_firm {masters stage} {
  set narrowed 0
  dict for {name master} $masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getWidth] <= [$master getWidth]} continue
    regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] flavour
    set own [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]$flavour]
    if {$own eq "NULL"} { error "$stage: no master [$master getName] in the flavour of [[$inst getMaster] getName]" }
    $inst swapMaster $own
    incr narrowed
  }
  puts "$stage: $narrowed fixed cells taken back to their own width"
}
