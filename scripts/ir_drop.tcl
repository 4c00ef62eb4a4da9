set corners SS
source flow/common/load.tcl

set design_db $::env(DB)
set feeds_file $::env(FEEDS)
set power_files $::env(POWER)
set limits_file signoff/$level.limits.toml
set report_dir $::env(OUT_DIR)
foreach path [list $design_db $feeds_file $limits_file {*}$power_files] {
  if {![file exists $path]} { error "ir_drop: no file $path" }
}
file mkdir $report_dir

# LIMIT
# The top's share of the static drop, against the SS supply.
set supply 0.63
set limit_pct ""
set handle [open $limits_file]
foreach line [split [read $handle] "\n"] {
  regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> limit_pct
}
close $handle
if {$limit_pct eq ""} { error "ir_drop: $limits_file sets no ir_drop_pct" }

read_db $design_db
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the analysis
# (PSM-0021). They get 0.01, the figure that the sign-off command takes on
# this kit, so that both read the same mesh.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

# PARTITION POWER
# Each partition draws its macros' figures and its logic estimate, written
# by ir_power.tcl from its own database.
set partition_mw {}
foreach path $power_files {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  if {![regexp {^(\S+) logic_mw ([0-9.]+) macro_mw ([0-9.]+)$} $text -> master logic macro]} {
    error "ir_drop: unparsed line in $path: $text"
  }
  dict set partition_mw $master [list $logic $macro]
}

set block [ord::get_db_block]
set partitions {}
set partitions_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $partition_mw $master]} { error "ir_drop: no power figure for [$inst getName] ($master)" }
  lassign [dict get $partition_mw $master] logic macro
  set total [expr {$logic + $macro}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $total}] -corner SS
  lappend partitions [$inst getName]
  set partitions_mw [expr {$partitions_mw + $total}]
}
if {![llength $partitions]} { error "ir_drop: no partitions in $design_db" }
set own_mw [expr {1e3 * [lindex [sta::design_power [sta::find_scene SS]] 3]}]

# FEED POINTS
set sources {}
set handle [open $feeds_file]
set net ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line] || $line eq "\[power\]"} continue
  if {[regexp {^sources\.(\S+) = \[$} $line -> net]} continue
  if {$net ne "" && [regexp {^\s*\["(M\d)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
    if {$layer ne "M9"} { error "ir_drop: feed point of $net on $layer, not on the M9 straps" }
    dict lappend sources $net [list $x $y]
    continue
  }
  if {$line eq "\]"} {
    set net ""
    continue
  }
  error "ir_drop: unparsed line in $feeds_file: $line"
}
close $handle

# ANALYSIS
# A source covers its strap's width around the feed point.
set point_size 1.6
set results {}
foreach net {VDD VSS} level_volts [list $supply 0.0] {
  if {![dict exists $sources $net]} { error "ir_drop: $feeds_file has no sources.$net" }
  set source_file $report_dir/$net.sources.csv
  set handle [open $source_file w]
  foreach point [dict get $sources $net] {
    puts $handle [join [list {*}$point $point_size $level_volts] ,]
  }
  close $handle

  set_pdnsim_net_voltage -net $net -voltage $level_volts -corner SS
  set voltage_file $report_dir/$net.voltage.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -corner SS -vsrc $source_file \
    -voltage_file $voltage_file -error_file $report_dir/$net.error.txt
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+(\S+) V} $text -> grid_drop]} {
    error "ir_drop: no worst-case drop in the report of $net"
  }

  # Worst drop at each partition's pins and at the top's own cells.
  set worst {}
  set handle [open $voltage_file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir_drop: unexpected header in $voltage_file: $header"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir_drop: unparsed line in $voltage_file: $line"
    }
    set name [lindex $fields 0]
    set group [expr {$name in $partitions ? $name : "top cells"}]
    set drop [expr {abs($level_volts - [lindex $fields 5])}]
    if {![dict exists $worst $group] || $drop > [dict get $worst $group]} { dict set worst $group $drop }
  }
  close $handle
  set ordered {}
  foreach group [list {*}[lsort $partitions] "top cells"] {
    if {![dict exists $worst $group]} { error "ir_drop: $voltage_file has no node of $group" }
    dict set ordered $group [dict get $worst $group]
  }
  lappend results $net $grid_drop $ordered
}

# REPORT
puts [format "ir %s: %s, SS %.2f V, limit %.1f%% (%.1f mV)" $level $design_db $supply $limit_pct [expr {10 * $supply * $limit_pct}]]
puts [format "ir power: partitions %.1f mW, top cells %.1f mW, %s" $partitions_mw $own_mw \
  [join [lmap {master figures} $partition_mw {format "%s %.1f logic + %.1f macros" $master {*}$figures}] ", "]]
set failed 0
foreach {net grid_drop worst} $results {
  set percent [expr {100.0 * $grid_drop / $supply}]
  set state [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} { incr failed }
  set places [lmap {group drop} $worst {format "%s %.2f" $group [expr {1e3 * $drop}]}]
  puts [format "%-4s  %-4s worst %.2f mV (%.2f%%) over [llength [dict get $sources $net]] feed points, at the pins in mV: %s" \
    $state $net [expr {1e3 * $grid_drop}] $percent [join $places ", "]]
}
puts "ir $level: [expr {[llength $results] / 3 - $failed}] nets passed, $failed failed"

# PICTURES
# The drop on M7 of each net, in a file named after the net (drop_VSS.png).
if {[info exists ::env(PICTURE)]} {
  gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap IRDrop Layer M7
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    set box [[ord::get_db_block] getBBox]
    foreach net {VDD VSS} {
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop rebuild
      save_image -resolution [expr {[ord::dbu_to_microns [$box getDX]] / 640.0}] \
        [file rootname $::env(PICTURE)]_$net[file extension $::env(PICTURE)]
    }
  } false
}
exit [expr {$failed ? 1 : 0}]
