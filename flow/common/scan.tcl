# SCAN CHAINS
# Chains are stitched once global placement has given every scan flop a
# location. SDFH has only QN, so each flop inverts the data that it passes
# on, and the shift check allows for that.

if {![info exists scan_buffer]} { set scan_buffer BUFx2_ASAP7_75t_R }
if {![info exists scan_column_um]} { set scan_column_um 4.0 }
# A level that stitches on its final placement keeps each clock net's
# registers together (group_by_clock below).
if {![info exists scan_group_by_clock]} { set scan_group_by_clock 0 }

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tie cell that drives a net, through plain buffers, or NULL.
proc tie_driver {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $::tie_low 0] || $master eq [lindex $::tie_high 0]} { return $inst }
    if {![string match BUF* $master]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# A chain is the bit of scan_in whose net has no load yet and whose
# scan_out bit is tied. In the top the other bits run through the partitions.
proc open_chains {} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} continue
    set out [$block findBTerm "scan_out\[$bit\]"]
    if {$out eq "NULL" || [tie_driver [$out getNet]] eq "NULL"} continue
    lappend bits $bit
  }
  return [lsort -integer $bits]
}

# Snake through columns of the given width, from the pin side outward when
# out is 1 and back toward it when out is 0.
proc snake_order {flops pin_east out width} {
  set keyed {}
  foreach inst $flops {
    lassign [cell_center $inst] x y
    set column [expr {int($x / $width)}]
    if {$pin_east == $out} { set column [expr {-$column}] }
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  set previous ""
  set upward 1
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item column y inst
    if {$column ne $previous} {
      if {[info exists group]} { lappend ordered {*}[expr {$upward ? $group : [lreverse $group]}]; set upward [expr {!$upward}] }
      set group {}
      set previous $column
    }
    lappend group $inst
  }
  if {[info exists group]} { lappend ordered {*}[expr {$upward ? $group : [lreverse $group]}] }
  return $ordered
}

proc driven_net {iterm name} {
  set net [$iterm getNet]
  if {$net ne "NULL"} { return $net }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  return $net
}

# Each SI pin loses its own tie cell and takes the previous QN.
proc link_scan_input {inst net} {
  set si [$inst findITerm SI]
  set old [$si getNet]
  $si disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set tie [[lindex [$old getITerms] 0] getInst]
    set master [[$tie getMaster] getName]
    if {$master eq [lindex $::tie_low 0] || $master eq [lindex $::tie_high 0]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $si connect $net
}

# The last QN drives scan_out through the buffer that the tie fed, or
# through a new buffer in place of a tie that drove the port directly.
proc link_scan_output {bit net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set tie [tie_driver $port_net]
  set tie_net [[$tie findITerm [lindex $::tie_low 1]] getNet]
  if {$tie_net eq "NULL"} { set tie_net [[$tie findITerm [lindex $::tie_high 1]] getNet] }
  set loads {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$tie_net eq $port_net} {
    lassign [$tie getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] scan_out_buffer_$bit]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$tie findITerm [lindex $::tie_low 1]] disconnect
    [$buffer findITerm Y] connect $port_net
    set loads [list [$buffer findITerm A]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {![llength [$tie_net getITerms]] || $tie_net eq $port_net} {
    odb::dbInst_destroy $tie
    if {$tie_net ne $port_net} { odb::dbNet_destroy $tie_net }
  }
}

# Registers of one clock net stay together, each group in the snake's order
# and the groups in the order in which the snake first meets them. A chain
# step between two clock gates carries their skew into the shift path, and
# run 082 had almost all of its scan-path hold cells on such steps.
proc group_by_clock {ordered} {
  set groups {}
  foreach inst $ordered {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  set grouped {}
  dict for {name members} $groups { lappend grouped {*}$members }
  return $grouped
}

proc clock_steps {ordered} {
  set steps 0
  set previous ""
  foreach inst $ordered {
    set net [[$inst findITerm CLK] getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$previous ne "" && $name ne $previous} { incr steps }
    set previous $name
  }
  return $steps
}

proc stitch_chains {} {
  set block [ord::get_db_block]
  set chains [open_chains]
  if {[llength $chains] != 2} { error "scan: expected two open chains, found scan_in bits {$chains}" }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {![llength $flops]} { error "scan: no scan flops in [$block getName]" }

  # Two halves by height, each walked out from the pins and back
  set keyed {}
  foreach inst $flops { lappend keyed [list [lindex [cell_center $inst] 1] $inst] }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
  set half [expr {([llength $sorted] + 1) / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

  set die [$block getDieArea]
  set width [expr {[$block micronsToDbu $::scan_column_um]}]
  set lengths {}
  set steps 0
  foreach bit $chains group $groups {
    set pin [$block findBTerm "scan_in\[$bit\]"]
    set pin_box [$pin getBBox]
    set pin_east [expr {[$pin_box xMin] > ([$die xMin] + [$die xMax]) / 2}]

    set keyed {}
    foreach inst $group { lappend keyed [list [lindex [cell_center $inst] 1] $inst] }
    set lane {}
    foreach item [lsort -integer -index 0 $keyed] { lappend lane [lindex $item 1] }
    set split [expr {[llength $lane] / 2}]
    set ordered [concat \
      [snake_order [lrange $lane 0 [expr {$split - 1}]] $pin_east 1 $width] \
      [snake_order [lrange $lane $split end] $pin_east 0 $width]]
    if {$::scan_group_by_clock} { set ordered [group_by_clock $ordered] }
    incr steps [clock_steps $ordered]

    set net [$pin getNet]
    set index 0
    foreach inst $ordered {
      link_scan_input $inst $net
      set net [driven_net [$inst findITerm QN] scan_link_${bit}_$index]
      incr index
    }
    link_scan_output $bit $net
    lappend lengths "scan_in\[$bit\] [llength $ordered]"
  }
  puts "scan: [llength $flops] flops in chains: [join $lengths {, }]; $steps steps between clock nets"
}
