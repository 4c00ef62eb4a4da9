# Utilization as the plan defines it: standard cells, taps included, over
# the core less the macros.
proc utilization {} {
  set block [ord::get_db_block]
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $cells $macros $core_area [expr {100.0 * $cells / ($core_area - $macros)}]]
}

proc vt_shares {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set shares {}
  dict for {vt count} $counts { lappend shares "$vt [format %.1f [expr {100.0 * $count / $total}]]%" }
  return [list $total $shares]
}

proc placement_report {path} {
  lassign [utilization] cells macros core util
  lassign [vt_shares] count shares
  set setup_ws [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]]
  set setup_tns [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]}]]
  set hold_ws [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]]
  set lines [list \
    "design [[ord::get_db_block] getName]" \
    "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]" \
    "setup_wns_ss_ps $setup_ws" \
    "setup_tns_ss_ps $setup_tns" \
    "hold_wns_ff_ps $hold_ws" \
    [format "cell_area_um2 %.1f" $cells] \
    [format "macro_area_um2 %.1f" $macros] \
    [format "core_area_um2 %.1f" $core] \
    [format "utilization_pct %.1f" $util] \
    "cells $count" \
    "vt $shares"]
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $path.setup
  report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 > $path.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.drv
}
