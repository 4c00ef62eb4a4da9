source flow/common/load.tcl
source flow/common/backend.tcl
if {[file exists flow/$level/routing.tcl]} { source flow/$level/routing.tcl }
read_db $out/5_cts.odb
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set_wire_rc -clock -layer M5
set_dont_use $place_dont_use

# ROUTING LAYERS
set_route_layers

# The tree builder gives clock nets double spacing. On seg_bank the global
# router then spent its extra iterations taking that rule off one net at a
# time, so every clock net is routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# GLOBAL ROUTE
# Congestion is allowed here so that the overflow is reported and judged.
# A congestion report with any content is taken as overflow left.
file delete -force $out/reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $out/reports/congestion.rpt
set congested [expr {[file exists $out/reports/congestion.rpt] && [file size $out/reports/congestion.rpt] > 0}]
estimate_parasitics -global_routing

# CONSTRAINTS
# Read once the wires have parasitics, since the port delays count from the
# register at the mean clock arrival when the SDC is read. Read before, on
# run 091's fusion, that register stood 25.7 ps early on one worst path,
# and the stage read -27.0 ps where sign-off read -68.3 ps.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -global_routing
puts "grt: before repair [timing_line]"

# REPAIR ON ROUTED WIRES
# A congested result goes no further, and repair on it rerouted every
# change through the congestion (no progress in 12 minutes on seg_bank), so
# it is repaired only when the route is clean.
if {$congested} {
  puts "grt: overflow left, see reports/congestion.rpt; no repair"
} else {
  if {![info exists grt_incremental]} { set grt_incremental 1 }
  if {$grt_incremental} { global_route -start_incremental }
  set firm [firm_masters]
  # Slew is repaired grt_slew_margin percent below the limit where a level
  # sets it, since the extracted wires are heavier than the global route's
  # estimate (routing.tcl of the level gives the measured ratio).
  if {![info exists grt_slew_margin]} { set grt_slew_margin 0 }
  repair_design -slew_margin $grt_slew_margin
  # A level may repair setup grt_setup_margin_ps beyond zero, where routing
  # takes back what repair gains on the global route's estimate.
  if {![info exists grt_setup_margin_ps]} { set grt_setup_margin_ps 0 }
  repair_timing -setup -setup_margin $grt_setup_margin_ps -skip_last_gasp -skip_gate_cloning -repair_tns $route_repair_tns \
    -max_iterations $repair_iterations
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
  narrow_firm $firm grt
  detailed_placement
  check_placement -verbose
  if {$grt_incremental} {
    global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt
  } else {
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/reports/congestion.rpt
  }
}
global_connect

# CHECKS
estimate_parasitics -global_routing
check_constrained
check_supply {VDD VSS}

# REPORTS
source flow/scripts/reports.tcl
placement_report $out/reports/grt.txt
report_clock_arrivals $out/reports/grt_clock.txt
write_db $out/6_1_grt.odb
