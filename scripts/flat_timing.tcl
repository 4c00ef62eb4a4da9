source flow/common/kit.tcl

set view_dir $::env(FLAT_DIR)
set report_dir $::env(OUT_DIR)
set top havelock_bpu
set levels {seg_bank fusion havelock_bpu}
set sdc_file constraints/$top.sdc
foreach level $levels {
  foreach suffix {v spef clock} {
    if {![file exists $view_dir/$level.$suffix]} { error "flat: no file $view_dir/$level.$suffix" }
  }
}
file mkdir $report_dir

# CLOCKS
# Every level must be at the same stage: ideal clocks before the trees,
# propagated once every level has its own.
set stages {}
foreach level $levels {
  set handle [open $view_dir/$level.clock]
  set stage [string trim [read $handle]]
  close $handle
  if {$stage ni {ideal propagated}} { error "flat: unparsed clock stage '$stage' in $view_dir/$level.clock" }
  dict set stages $level $stage
}
if {[llength [lsort -unique [dict values $stages]]] != 1} { error "flat: levels at different clock stages: $stages" }
set clock_tree_built [expr {[lindex [dict values $stages] 0] eq "propagated"}]

# LIBERTY
# Every flavour is read, so that a cell swapped by repair is never missing.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {R L SL} {
    foreach lib [kit_libs $corner $vt] { read_liberty -corner $corner $lib }
  }
  foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_liberty -corner $corner [macro_lib $ram] }
}

# NETLISTS AND PARASITICS
# Each copy of a partition takes its own level's parasitics.
foreach level $levels { read_verilog $view_dir/$level.v }
link_design $top
read_spef $view_dir/$top.spef
set copies {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $levels} {
    read_spef -path [get_full_name $cell] $view_dir/$master.spef
    lappend copies [get_full_name $cell]
  }
}

read_sdc $sdc_file
# The fakerams have a typical view only, so they carry 10% in place of 5%
# on their arcs and checks, as in the partitions' own constraints.
set rams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams
set_timing_derate -early 1.10 -cell_check $rams
set_timing_derate -late 1.10 -cell_check $rams

# RESULTS
set results {}
proc result {item passed text} {
  lappend ::results [list [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# A driver without parasitics fails unless nothing loads it. With ideal
# clocks the clock network is left out too, since the placement estimate
# gives it no parasitics and ideal clocks need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $report_dir/parasitics.txt w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "flat: unparsed parasitic annotation report in $report_dir/parasitics.txt"
}

set clock_sources {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

# Loads are the wire edges of the flat timing graph, which cross the levels
# and end at output ports too.
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $name]] }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

proc on_clock {name} {
  if {$name in $::clock_sources} { return 1 }
  set pin [get_pins -quiet $name]
  return [expr {$pin ne "" && [get_property $pin clocks] ne ""}]
}

set missing {}
set unloaded {}
set clock_nets 0
# A partly annotated driver is followed by its loads without parasitics.
foreach line [split $annotation "\n"] {
  if {[regexp {^Found } $line] || [string trim $line] eq "" || [regexp {^  \S+$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} { error "flat: unparsed line in the parasitic annotation report: $line" }
  if {[loads $name] == 0} {
    lappend unloaded $name
  } elseif {!$clock_tree_built && [on_clock $name]} {
    incr clock_nets
  } else {
    lappend missing $name
  }
}
set text "[llength $missing] loaded nets without parasitics in [llength $copies] partition copies and the top"
if {[llength $missing]} { append text " ([join [lrange $missing 0 4] {, }])" }
append text ", [llength $unloaded] unloaded"
if {!$clock_tree_built} { append text ", $clock_nets ideal clock nets left out" }
result parasitics [expr {![llength $missing]}] $text
set handle [open $report_dir/unloaded.txt w]
puts $handle [join $unloaded "\n"]
close $handle

foreach {item scene side} {setup SS max hold FF min} {
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
  set total [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
  set path_file $report_dir/$item.$scene.txt
  report_checks -path_delay $side -scenes $scene -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $path_file
  result "$item $scene" [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.3f ns, paths in %s" $worst $total $path_file]
}

# The worst setup path across the ports of each partition copy.
set crossing_file $report_dir/crossings.SS.txt
set handle [open $crossing_file w]
close $handle
set crossings {}
set crossing_worst 0.0
foreach copy $copies {
  set ports [get_pins $copy/*]
  set paths [find_timing_paths -through $ports -path_delay max -scenes SS -group_path_count 1]
  if {![llength $paths]} { error "flat: no timed path across the ports of $copy" }
  set slack [expr {1e12 * [[lindex $paths 0] slack]}]
  lappend crossings [format "%s %.1f" $copy $slack]
  set crossing_worst [expr {min($crossing_worst, $slack)}]
  report_checks -through $ports -path_delay max -scenes SS -format full_clock_expanded -digits 1 >> $crossing_file
}
result "crossings SS" [expr {$crossing_worst >= 0}] "worst setup across each copy's ports in ps: [join $crossings {, }], paths in $crossing_file"

set failed 0
puts "flat $top: [join [lmap level $levels {format %s.v $level}] {, }] in $view_dir, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
foreach line $results {
  lassign $line state item text
  puts [format "%-4s  %-11s %s" $state $item $text]
  if {$state eq "FAIL"} { incr failed }
}
puts "flat $top: [expr {[llength $results] - $failed}] items passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
