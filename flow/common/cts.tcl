source flow/common/load.tcl
source flow/common/backend.tcl
source flow/common/scan.tcl
read_db $out/4_place.odb

# SCAN
# A level whose placement script left its chains open gets them here, before
# the timer builds its graph.
if {[llength [open_chains]]} { stitch_chains }

read_sdc_strict $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set_dont_use $place_dont_use

# The platform estimates clock wires at 51 ohm/um, where the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins leave the tree here and join the
# register tree once it stands.
set block [ord::get_db_block]
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set hang 0
  foreach pattern $cts_hung_macros {
    if {[string match $pattern [[$inst getMaster] getName]]} { set hang 1 }
  }
  if {!$hang} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
      lappend hung $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $hung] macro clock pins held off the tree"

# CLOCK TREE
# A level may build its tree from cells that its repair must not use.
unset_dont_use [get_lib_cells [lmap cell [concat $cts_root_buffer $cts_buffers] { format */%s $cell }]]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options
set_dont_use $place_dont_use

# FAR LEAVES
# The tree builder can leave a leaf buffer far from its registers: on
# fusion in run 087, clkbuf_2_0_0__31343_ stood at y = 56.4 um with only
# the tree's dummy load beside it and drove nine registers at y = 88.6 to
# 107.5 um, and those were the clock pins over the slew limit at sign-off.
# Where a level sets cts_leaf_reach, a leaf whose farthest register lies
# further than that from its buffer is mended: if its registers span more
# than the reach, they are split once at the widest gap along their longer
# side, and the second group gets a copy of the buffer fed from the same
# net, so that the tree keeps its depth. Each buffer then stands at the
# centre of its registers, and the tree's dummy loads move with the first.
proc split_far_leaves {reach} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set mended 0
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set sinks {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } else {
        incr other
      }
    }
    if {$driver eq "NULL" || $other || [llength $sinks] == 0} continue
    if {[lsearch -exact $::cts_buffers [[$driver getMaster] getName]] < 0} continue
    lassign [$driver getLocation] dx dy
    set far 0
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy)}]
      if {$distance > $far} { set far $distance }
    }
    if {$far <= $limit} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [list $sinks]
    if {$width + $height > $limit && [llength $sinks] > 1} {
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set gap -1
      set cut 1
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$step > $gap} { set gap $step; set cut $i }
      }
      set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    }
    set buffers [list $driver]
    if {[llength $groups] == 2} {
      set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
      set copy_net [odb::dbNet_create $block [$net getName]_split]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink [lindex $groups 1] {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      lappend buffers $copy
      incr splits
    }
    foreach buffer $buffers group $groups {
      set cx 0
      set cy 0
      foreach sink $group { incr cx [lindex $sink 1]; incr cy [lindex $sink 2] }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      if {$buffer eq $driver} {
        foreach dummy $dummies { $dummy setLocation $cx $cy ; $dummy setPlacementStatus PLACED }
      }
      puts [format "cts: leaf %s reached %.1f um; %s drives %d of its %d registers from (%.1f, %.1f)" [$net getName] \
        [ord::dbu_to_microns $far] [$buffer getName] [llength $group] [llength $sinks] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
    incr mended
  }
  puts "cts: $mended far leaves mended, $splits of them split"
}
if {[info exists cts_leaf_reach]} {
  split_far_leaves $cts_leaf_reach
  global_connect
}

# UNGATED BRANCH
# The tree builder balances the ungated registers against the branches
# behind clock gates with a chain of delay buffers, coarsely: on seg_bank
# the 421 ungated registers, the port registers among them, stood 39.5 ps
# after the 2,488 gated ones at SS (mean 386.8 against 347.3 ps). Where a
# level sets cts_trim_ungated, buffers of that chain are taken out while
# that brings the two means nearer.
proc gated_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Mean arrival of the first group less that of the second, in the SDC's
# time unit, at the slow corner.
proc branch_gap {ungated gated} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {0.0 0.0}
  foreach group [list $ungated $gated] index {0 1} {
    set total 0.0
    foreach pin $group { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    lset sums $index [expr {$total / [llength $group]}]
  }
  return [expr {[lindex $sums 0] - [lindex $sums 1]}]
}

proc trim_ungated {} {
  set block [ord::get_db_block]
  set ungated {}
  set gated {}
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[gated_register $iterm]} {
      lappend gated [$inst getName]/CLK
    } else {
      lappend ungated [$inst getName]/CLK
      if {![llength $chain]} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
          set driver "NULL"
          foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
          }
          if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
          if {[string match delaybuf_* [$driver getName]]} { lappend chain $driver }
          set net [[$driver findITerm A] getNet]
        }
      }
    }
  }
  if {![llength $ungated] || ![llength $gated]} { return }
  set_propagated_clock [all_clocks]
  set gap [branch_gap $ungated $gated]
  set removed 0
  foreach buffer $chain {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach term [$output getITerms] {
      if {[$term getInst] ne $buffer} { lappend loads $term }
    }
    foreach term $loads { $term disconnect ; $term connect $input }
    set trial [branch_gap $ungated $gated]
    if {abs($trial) >= abs($gap)} {
      foreach term $loads { $term disconnect ; $term connect $output }
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set gap $trial
    incr removed
  }
  puts [format "cts: %d of %d delay buffers taken off the ungated branch; its %d registers stand %.1f ps from the %d gated ones" \
    $removed [llength $chain] [llength $ungated] $gap [llength $gated]]
}
if {[info exists cts_trim_ungated] && $cts_trim_ungated} { trim_ungated }

# Each held pin gets a buffer of its own, of the leaf buffers' size, fed
# from the net above the nearest leaf of the free-running tree. The pin is
# then clocked like the registers of that leaf, and its load leaves their
# net alone. A branch behind a clock gate would stop the SRAM clock with
# the gate.
proc gated_branch {inst} {
  while {1} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set driver "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver eq "NULL" || !$registers} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [gated_branch $inst]} continue
  lappend leaves $inst
}
if {[llength $hung] && ![llength $leaves]} { error "cts: no leaf buffer of the register tree" }

set held_buffers {}
set index 0
foreach iterm $hung {
  set pin [$iterm getBBox]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  set leaf [lindex $best 1]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  lappend held_buffers $buffer
  set held_leaf($buffer) $leaf
  puts [format "cts: %s/%s on %s from %s, leaf %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName] [ord::dbu_to_microns [lindex $best 0]]]
  incr index
}

# Where a level sets cts_shared_macro_feed, the held buffers hang from one
# feed buffer at their centre, so that the tree net that feeds them carries
# one wire and not one to each macro. On seg_bank, with its four SRAM pins
# tapped from the trunk, the register spread rose from 53.9 to 66.4 ps.
if {[info exists cts_shared_macro_feed] && $cts_shared_macro_feed && [llength $held_buffers] > 1} {
  set first [lindex $held_buffers 0]
  set cx 0
  set cy 0
  foreach buffer $held_buffers {
    lassign [$buffer getLocation] x y
    incr cx $x
    incr cy $y
  }
  set feed [odb::dbInst_create $block [$first getMaster] macro_clock_feed]
  set feed_net [odb::dbNet_create $block macro_clock_feed]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [[$first findITerm A] getNet]
  [$feed findITerm Y] connect $feed_net
  foreach buffer $held_buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
  }
  $feed setLocation [expr {$cx / [llength $held_buffers]}] [expr {$cy / [llength $held_buffers]}]
  $feed setPlacementStatus PLACED
  set held_leaf($feed) $held_leaf($first)
  puts "cts: [llength $held_buffers] held buffers fed by macro_clock_feed"
  set held_buffers [list $feed]
}

# The tree's buffers and the SRAM buffers are legalized before any timing,
# since repair on their first locations lost its hold margin in the
# legalization that followed.
detailed_placement

# TIMING AFTER THE TREE
# Port budgets now count from the mean clock arrival, so the SDC is read
# again with the tree in place and its wires estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

# HELD PIN FEEDS
# Each held pin's buffer is tried on the nets of its path up the tree, from
# the net above its nearest leaf towards the clock pin, and stays where the
# pin comes nearest its target at the worse corner. The target at each
# corner is the registers' mean arrival less the master's lead in
# cts_hung_offsets, one figure or one a corner (a partition leads by its
# own insertion). A negative lead clocks the pin after the registers, so
# such a pin may also hang on its leaf's output net, one buffer lower.
proc pin_targets {master corners} {
  set targets {}
  foreach corner $corners {
    set lead 0.0
    if {[dict exists $::cts_hung_offsets $master]} {
      set value [dict get $::cts_hung_offsets $master]
      if {[llength $value] == 1} {
        set lead $value
      } elseif {[dict exists $value $corner]} {
        set lead [dict get $value $corner]
      } else {
        error "cts: cts_hung_offsets gives $master no lead at $corner"
      }
    }
    dict set targets $corner [expr {-$lead}]
  }
  return $targets
}

proc pin_miss {pin_names means targets} {
  set misses {}
  foreach pin_name $pin_names {
    set offsets [clock_offsets $pin_name $means]
    if {![dict size $offsets]} { error "cts: no clock reaches $pin_name" }
    dict for {corner offset} $offsets { lappend misses [expr {abs($offset - [dict get $targets $corner])}] }
  }
  return [tcl::mathfunc::max {*}$misses]
}

# The macro clock pins below a held buffer, through a shared feed.
proc held_pins {buffer} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} continue
    if {[[$inst getMaster] isBlock]} {
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    } else {
      lappend pins {*}[held_pins $inst]
    }
  }
  return $pins
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} { return "NULL" }
      return $driver
    }
  }
  return "NULL"
}

proc try_feed {buffer net pin_name means targets} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  return [pin_miss $pin_name $means $targets]
}

# From the level given, the buffer moves one level at a time toward the
# clock pin while that brings the pin nearer its target, then back toward
# the leaf while that does, and ends on the best level found.
proc place_feed {buffer path level pin_name means targets} {
  set best [try_feed $buffer [lindex $path $level] $pin_name $means $targets]
  foreach step {1 -1} {
    while {$level + $step >= 0 && $level + $step < [llength $path]} {
      set miss [try_feed $buffer [lindex $path [expr {$level + $step}]] $pin_name $means $targets]
      if {$miss >= $best} break
      set best $miss
      incr level $step
    }
  }
  try_feed $buffer [lindex $path $level] $pin_name $means $targets
  # A level that lists cts_feed_sizes then tries each of those masters for
  # the buffer on the level found, since one level of the tree is a coarse
  # step, and keeps the one that brings the pin nearest its target.
  if {[info exists ::cts_feed_sizes] && [llength $::cts_feed_sizes]} {
    set db [ord::get_db]
    set kept [[$buffer getMaster] getName]
    foreach name $::cts_feed_sizes {
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "cts: no master $name in cts_feed_sizes" }
      $buffer swapMaster $master
      estimate_parasitics -placement
      set miss [pin_miss $pin_name $means $targets]
      if {$miss < $best} { set best $miss; set kept $name }
    }
    $buffer swapMaster [$db findMaster $kept]
    estimate_parasitics -placement
  }
  return [list $best $level]
}

lassign [::clock_arrival::measure clk] clock_name registers means
set corners [dict keys $means]
set feeds {}
foreach buffer $held_buffers {
  set pin_name {}
  set masters {}
  foreach pin [held_pins $buffer] {
    lappend pin_name [lindex $pin 0]
    lappend masters [lindex $pin 1]
  }
  if {[llength [lsort -unique $masters]] != 1} { error "cts: one feed for macros of masters [lsort -unique $masters]" }
  set targets [pin_targets [lindex $masters 0] $corners]
  set path [list [[$buffer findITerm A] getNet]]
  while {[set driver [tree_driver [lindex $path end]]] ne "NULL"} {
    lappend path [[$driver findITerm A] getNet]
  }
  set levels($buffer) 0
  if {[tcl::mathfunc::max {*}[dict values $targets]] > 0} {
    set path [linsert $path 0 [[$held_leaf($buffer) findITerm Y] getNet]]
    set levels($buffer) 1
  }
  lappend feeds $buffer $path $pin_name $targets
}

# Each feed wire slows the stage that it taps and every register below it.
# A level with more than one pass measures the registers' mean again at the
# start of each pass and places every pin again from where it stood.
if {![info exists cts_feed_passes]} { set cts_feed_passes 1 }
proc feed_passes {passes label} {
  global feeds levels means
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$pass > 1 || $label ne "tree"} { lassign [::clock_arrival::measure clk] clock_name registers means }
    foreach {buffer path pin_name targets} $feeds {
      lassign [place_feed $buffer $path $levels($buffer) $pin_name $means $targets] miss levels($buffer)
      puts [format "cts: %s pass %d, %s within %.1f ps of its target from %s, level %d of %d, %s" $label $pass $pin_name $miss \
        [[lindex $path $levels($buffer)] getName] $levels($buffer) [llength $path] [[$buffer getMaster] getName]]
    }
  }
}
feed_passes $cts_feed_passes tree
report_clock_arrivals $out/reports/cts_clock.txt

# REPAIR
# The margin covers hold inside a block that flat timing reads worse than
# the block alone.
set firm [firm_masters]
repair_design
repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns $cts_repair_tns -max_iterations $repair_iterations
# The hold cells are offered to hold repair alone, as after routing.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
narrow_firm $firm cts
detailed_placement
optimize_mirroring

# Repair and legalization move the registers and cells around the feeds:
# on the rebuild of commit 883ed5d (record 100) the top's bank pins, placed
# within 16 ps of their targets, stood 20 and 25 ps off them at the end of
# this stage. A level that sets cts_feed_after_repair places its feeds once
# more here, on the repaired and legal placement.
if {[info exists cts_feed_after_repair] && $cts_feed_after_repair && [llength $feeds]} {
  estimate_parasitics -placement
  feed_passes 1 repaired
  detailed_placement
}
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_constrained
check_supply {VDD VSS}

# REPORTS
source flow/scripts/reports.tcl
placement_report $out/reports/cts.txt
report_clock_arrivals $out/reports/cts_clock.txt
write_db $out/5_cts.odb
