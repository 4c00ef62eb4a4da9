set figures_dir [lindex $argv 0]
set pending_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "signoff/pending"}]
set levels {seg_bank fusion havelock_bpu}
set partition_levels {seg_bank fusion}
set corners {SS FF}

# LIMITS
# Utilization is the floorplan check's window after the tree. Clock skew
# between levels is the 30 ps that the partition port budgets hold in
# their wire shares.
set utilization_window {54.0 57.0}
set channel_max_um 10.0
set slvt_max_pct 35.0
set skew_max_ps 30.0

set results {}
proc report {level item passed text} {
  lappend ::results [list $level $item [expr {$passed ? "PASS" : "FAIL"}] $text]
}

# FIGURES
# Every key that a level must have, and nothing unparsed.
foreach level $levels {
  set path $figures_dir/$level.txt
  if {![file exists $path]} { error "levels: no figures $path" }
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\S+) (.+)$} $line -> key value]} { error "levels: unparsed line in $path: $line" }
    dict set figures $level $key $value
  }
  close $handle
  foreach key [list db stage parasitics utilization cells slvt_cells {*}[lmap corner $corners {format insertion_%s $corner}]] {
    if {![dict exists $figures $level $key]} { error "levels: $path has no $key" }
  }
}
proc figure {level key} { return [dict get $::figures $level $key] }

# UTILIZATION
foreach level $partition_levels {
  set value [figure $level utilization]
  lassign $utilization_window low high
  report $level utilization [expr {$value >= $low && $value <= $high}] \
    "$value% at [file tail [figure $level db]], window $low to $high%"
}

# CHANNELS
set channels {}
dict for {key value} [dict get $figures havelock_bpu] {
  if {[regexp {^channel_(\S+)$} $key -> pair]} { dict set channels $pair $value }
}
if {![dict size $channels]} { error "levels: no channels in the top's figures" }
set wide [dict filter $channels script {pair width} { expr {$width > $channel_max_um} }]
report havelock_bpu channels [expr {![dict size $wide]}] \
  "at most $channel_max_um um: [join [lmap {pair width} $channels {format "%s %.2f" $pair $width}] {, }]"

# SLVT
# Each level alone, and the die with every copy of a partition.
set copies [dict create havelock_bpu 1]
dict for {key value} [dict get $figures havelock_bpu] {
  if {[regexp {^partition_master_(\S+)$} $key -> inst]} { dict incr copies $value }
}
set all_cells 0
set all_slvt 0
foreach level $levels {
  if {![dict exists $copies $level]} { error "levels: the top holds no $level" }
  set cells [figure $level cells]
  set slvt [figure $level slvt_cells]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  report $level slvt [expr {$share <= $slvt_max_pct}] [format "%.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_max_pct]
  incr all_cells [expr {[dict get $copies $level] * $cells}]
  incr all_slvt [expr {[dict get $copies $level] * $slvt}]
}
set share [expr {100.0 * $all_slvt / $all_cells}]
report die slvt [expr {$share <= $slvt_max_pct}] [format "%.1f%% of %d cells with every partition copy" $share $all_cells]

# INSERTION
# A level's own insertion delay: mean, earliest and latest register, from
# its clock pin. A routed level counts only on its extracted parasitics.
foreach level $levels {
  set stage [figure $level stage]
  set parasitics [figure $level parasitics]
  set parts {}
  foreach corner $corners {
    lassign [figure $level insertion_$corner] mean low high count
    lappend parts [format "%s mean %.1f ps (%.1f to %.1f) over %d registers" $corner $mean $low $high $count]
  }
  if {$stage ne "propagated"} {
    report $level insertion 0 "no clock tree in [file tail [figure $level db]], clocks ideal"
  } elseif {[file tail [figure $level db]] eq "6_final.odb" && $parasitics ne "extracted"} {
    report $level insertion 0 "[file tail [figure $level db]] is routed but was measured on $parasitics parasitics"
  } else {
    report $level insertion 1 "[join $parts {, }], $parasitics parasitics"
  }
}

# SKEW ACROSS LEVELS
# A partition copy's registers see the top's arrival at its clock pin plus
# the partition's own insertion. The means of the copies and of the top's
# registers must lie within the skew that the budgets allow.
set ideal {}
foreach level $levels {
  if {[figure $level stage] ne "propagated"} { lappend ideal $level }
}
foreach corner $corners {
  if {[llength $ideal]} {
    report die skew_$corner 0 "no clock tree at [join $ideal {, }], clocks ideal"
    continue
  }
  lassign [figure havelock_bpu insertion_$corner] top_mean top_low top_high
  set means [dict create top $top_mean]
  set low $top_low
  set high $top_high
  dict for {inst master} [dict filter [dict get $figures havelock_bpu] key partition_master_*] {
    set inst [string range $inst [string length partition_master_] end]
    set pin [figure havelock_bpu partition_clock_${corner}_$inst]
    lassign [figure $master insertion_$corner] own own_low own_high
    dict set means $inst [expr {$pin + $own}]
    set low [expr {min($low, $pin + $own_low)}]
    set high [expr {max($high, $pin + $own_high)}]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  report die skew_$corner [expr {$spread <= $skew_max_ps}] [format "register means %s, spread %.1f ps (at most %.0f), every register %.1f to %.1f ps" \
    [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }] $spread $skew_max_ps $low $high]
}

# VERDICT
# A failed item with a row levels/LEVEL/ITEM in the open items stands as OPEN.
set rows {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(levels/\S+)\s+(.*)$} [string trim $line] -> key reason]} { dict set rows $key $reason }
  }
  close $handle
}
set counts {PASS 0 OPEN 0 FAIL 0}
foreach result $results {
  lassign $result level item state text
  set key levels/$level/$item
  if {$state eq "FAIL" && [dict exists $rows $key]} {
    set state OPEN
    append text " (pending: [dict get $rows $key])"
  } elseif {$state eq "PASS" && [dict exists $rows $key]} {
    set state FAIL
    append text " (pending row $key covers nothing, so it must be removed)"
  }
  dict incr counts $state
  puts [format "%-4s  %-12s %-12s %s" $state $level $item $text]
}
puts "levels: [dict get $counts PASS] items passed, [dict get $counts OPEN] open, [dict get $counts FAIL] failed"
exit [expr {[dict get $counts FAIL] ? 1 : 0}]
