set corners SS
source flow/common/load.tcl

set design_db $::env(DB)
set figures_dir $::env(FIGURES_DIR)
set spef_file $::env(SPEF)
foreach path [list $design_db $spef_file $figures_dir/$level.txt] {
  if {![file exists $path]} { error "budgets: no file $path" }
}

# FIGURES
# The clock stage and each partition's own mean register insertion at SS
# come from the levels check.
proc figures {path} {
  set found {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\S+) (.+)$} $line -> key value]} { error "budgets: unparsed line in $path: $line" }
    dict set found $key $value
  }
  close $handle
  return $found
}
set top_figures [figures $figures_dir/$level.txt]
set clock_tree_built [expr {[dict get $top_figures stage] eq "propagated"}]

read_db $design_db
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef $spef_file

set period [expr {[sta::time_sta_ui [[sta::find_clock clk] period]]}]
set setup_uncertainty 30.0

# PARTITION BUDGETS
# The port delays of each partition as OpenSTA read its own SDC, one line
# a port bit. Only the -max delays make the setup budgets.
set reference_pattern {(?:-reference_pin \[get_pins \{[^\}]+\}\] )?}
set budget_pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\] }
append budget_pattern $reference_pattern {-(min|max) -add_delay } $reference_pattern {\[get_ports \{([^\}]+)\}\]$}
set budgets {}
set insertion {}
foreach master $macros {
  set path $figures_dir/$master.sdc
  if {![file exists $path]} { error "budgets: no file $path" }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp $budget_pattern $line -> direction delay side port]} {
      error "budgets: unparsed line in $path: $line"
    }
    if {$side eq "max"} { dict set budgets $master $port [list $direction $delay] }
  }
  close $handle
  set own [figures $figures_dir/$master.txt]
  if {[dict get $own stage] ne [dict get $top_figures stage]} {
    error "budgets: $master has clocks [dict get $own stage], the top [dict get $top_figures stage]"
  }
  dict set insertion $master [lindex [dict get $own insertion_SS] 0]
}

# BUDGETS ON THE PARTITION PINS
# Every path that touches a partition starts or ends at its budget. An
# output starts at its budget (the partition keeps the period less
# uncertainty less the output delay), and an input must arrive by its input
# delay. Both count from the mean clock arrival at the partition's
# registers. The partitions' cell delays are derated to zero and their
# input checks cut, so that their timing models only drive the top's wires.
set block [ord::get_db_block]
set pins {}
set unbudgeted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $budgets $master]} continue
  set name [$inst getName]
  set_timing_derate -late 0.0 -cell_delay [get_cells $name]
  set_timing_derate -early 0.0 -cell_delay [get_cells $name]
  set reference [expr {$clock_tree_built ? [list -reference_pin [sta::find_pin $name/clk]] : {}}]
  set own [dict get $insertion $master]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set port [[$iterm getMTerm] getName]
    if {$port eq "clk"} continue
    set pin [sta::find_pin $name/$port]
    if {$pin eq "NULL"} { error "budgets: no timing pin $name/$port" }
    if {![dict exists $budgets $master $port]} {
      lappend unbudgeted "$name/$port"
      continue
    }
    lassign [dict get $budgets $master $port] direction delay
    set expected [expr {[$iterm getIoType] eq "INPUT" ? "input" : "output"}]
    if {$direction ne $expected} { error "budgets: $master/$port has an $direction delay but is an $expected" }
    if {$direction eq "input"} {
      set_disable_timing -from clk -to $port [get_cells $name]
      set_output_delay -clock clk {*}$reference -max [expr {$period - $setup_uncertainty - $delay - $own}] $pin
    } else {
      set_input_delay -clock clk {*}$reference -max [expr {$period - $setup_uncertainty - $delay + $own}] $pin
    }
    lappend pins [list $name $port $direction $delay $pin]
  }
}
if {![llength $pins]} { error "budgets: no partition pins in $design_db" }

# RESULTS
# One line for each partition copy and port group, with its worst bit.
set groups {}
foreach entry $pins {
  lassign $entry name port direction delay pin
  regsub {\[\d+\]$} $port {} group
  set slack [get_property $pin slack_max]
  set key [list $name $group]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 2]} {
    dict set groups $key [list $direction $delay $slack $port]
  }
}

set failed 0
set passed 0
foreach {key value} $groups {
  lassign $key name group
  lassign $value direction delay slack port
  if {$slack > 1e6} {
    set text "no path"
    set state PASS
  } else {
    set text [format "slack %+.1f ps at %s" $slack $port]
    set state [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  }
  if {$state eq "PASS"} { incr passed } else { incr failed }
  puts [format "%-4s  %-12s %-22s %-6s %6.1f ps, %s" $state $name $group $direction $delay $text]
}
foreach pin $unbudgeted {
  puts "FAIL  $pin has no budget in its partition's constraints"
  incr failed
}
puts "budgets $level: [file tail $design_db], clocks [dict get $top_figures stage]"
puts "budgets $level: $passed port groups passed, $failed failed"

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $::env(PATHS)
exit [expr {$failed ? 1 : 0}]
