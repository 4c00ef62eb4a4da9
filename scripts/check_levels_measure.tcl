source flow/common/load.tcl

set design_db $::env(DB)
set figures_file $::env(FIGURES)
if {![file exists $design_db]} { error "levels: no database $design_db" }
read_db $design_db
set block [ord::get_db_block]

# CLOCK STAGE
# Before the tree the clock port drives the flops and clock gates directly.
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
set clock_tree_built [expr {$direct == 0}]

# PARASITICS
# A routed level is timed on the SPEF that its final stage extracted, read
# before the SDC so that the port delays count from the register at the
# extracted mean. Earlier stages have only the placement estimate.
source $platform/setRC.tcl
set spef_file [file rootname $design_db].spef
if {[file tail $design_db] eq "6_final.odb"} {
  if {![file exists $spef_file]} { error "levels: no parasitics $spef_file for the routed $design_db" }
  foreach corner $corners { read_spef -corner $corner $spef_file }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# A partition's clk is driven by the top's tree in the die, not by the
# SDC's BUFx2, which put 88 ps at SS and 30 ps at FF on seg_bank's own
# insertion. The SDC is therefore read as for the timing views, without
# driving cells.
if {$level ne "havelock_bpu"} { set timing_model 1 }
read_sdc $::env(SDC_FILE)

set figures [list level $level db $design_db stage [expr {$clock_tree_built ? "propagated" : "ideal"}] \
  parasitics $parasitics]

# CELLS
# Utilization as the plan defines it: logic, buffers, clock tree and taps
# over the core less the macros, without fill or decap.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area}]
lappend figures utilization [format %.2f [expr {100.0 * $cell_area / $free_area}]] cells $cells slvt_cells $slvt

# INSERTION
# Register clock arrivals as the budgets count them: macros and hardened
# blocks are no sinks. Before the tree every arrival is 0.
lassign [::clock_arrival::measure clk] name pins means
foreach corner $corners {
  set values {}
  dict for {pin arrivals} $pins {
    if {[dict exists $arrivals $corner]} { lappend values [expr {1e12 * [dict get $arrivals $corner]}] }
  }
  if {![llength $values]} { set values 0.0 }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend figures insertion_$corner [format "%.2f %.2f %.2f %d" $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [dict size $pins]]
}

# PARTITIONS
# The top's clock arrival at each partition clock pin, and the channels
# between facing partitions.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
if {$level eq "havelock_bpu"} {
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner $corners {
      set arrival 0.0
      if {[dict exists $arrivals clk $corner]} { set arrival [expr {1e12 * [dict get $arrivals clk $corner]}] }
      lappend figures partition_clock_${corner}_[$inst getName] [format %.2f $arrival]
    }
    lappend figures partition_master_[$inst getName] [[$inst getMaster] getName]
  }

  foreach inst $partitions {
    set box [$inst getBBox]
    foreach edge {E N} {
      set nearest ""
      foreach other $partitions {
        if {$other eq $inst} continue
        set facing [$other getBBox]
        if {$edge eq "E" && [$facing yMin] < [$box yMax] && [$box yMin] < [$facing yMax] && [$facing xMin] >= [$box xMax]} {
          set gap [expr {[$facing xMin] - [$box xMax]}]
        } elseif {$edge eq "N" && [$facing xMin] < [$box xMax] && [$box xMin] < [$facing xMax] && [$facing yMin] >= [$box yMax]} {
          set gap [expr {[$facing yMin] - [$box yMax]}]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $other $gap] }
      }
      if {$nearest eq ""} continue
      lassign $nearest other gap
      lappend figures channel_[$inst getName]-[$other getName] [format %.3f [ord::dbu_to_microns $gap]]
    }
  }
} elseif {[llength $partitions] == 0} {
  error "levels: $design_db holds no macros"
}

# BUDGETS
# A partition's port delays as OpenSTA read them, for the budget check.
if {$level ne "havelock_bpu"} {
  write_sdc -no_timestamp [file rootname $figures_file].sdc
}

set handle [open $figures_file w]
foreach {key value} $figures { puts $handle "$key $value" }
close $handle
puts "levels $level: figures of $design_db in $figures_file"
