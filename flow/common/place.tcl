source flow/common/load.tcl
source flow/common/scan.tcl
read_db $out/3_pdn.odb
source $platform/setRC.tcl
set_dont_use $place_dont_use

# GLOBAL PLACEMENT
# A first pass without pins gives place_pins the cell locations, then the
# timing-driven pass places everything against the pins.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# SCAN
# The chains are stitched on the first pass's locations, before the timer
# has built its graph, and the timing-driven pass then places them too.
stitch_chains

# The SDC is read once the chains stand, since its scan exceptions apply
# only where a pin hangs on scan_in. Read before, they left the scan paths
# timed in func, and seg_bank placed at -51.2 ps against -19.0 ps.
read_sdc_strict $::env(SDC_FILE)

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
# Port buffering and design-rule repair leave a net under case analysis
# alone, so scan_en, which every mode holds constant, is freed while ports
# are buffered and slew, capacitance and fanout are repaired, and held again
# for timing repair.
set scan_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# Every port that switches gets a buffer next to its pin, except one whose
# pin lies farther than port_buffer_reach from any row: at the top a buffer
# for fetch_addr[5], whose pin is over fusion, stood 51 um away and its net
# ran round fusion (-587.9 ps). The pred_* pins have a strip of rows above
# fusion for theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straight {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
  set box [$bterm getBBox]
  set reach 1e9
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr {max([$rbox xMin] - [$box xMax], [$box xMin] - [$rbox xMax], 0)}]
    set dy [expr {max([$rbox yMin] - [$box yMax], [$box yMin] - [$rbox yMax], 0)}]
    set reach [expr {min($reach, double($dx + $dy) / $dbu)}]
  }
  if {[info exists port_buffer_reach] && $reach > $port_buffer_reach} {
    lappend straight [get_nets [$net getName]]
  }
}
if {[llength $straight]} { set_dont_touch $straight }
if {![info exists port_buffer]} { set port_buffer BUFx4f_ASAP7_75t_R }
buffer_ports -inputs -outputs -buffer_cell $port_buffer
if {[llength $straight]} { unset_dont_touch $straight }

repair_design
set_case_analysis [dict get {func 0 shift 1} $scan_mode] [get_ports scan_en]
# Timing repair takes the worst tenth of the failing endpoints only, since a
# pass over all of them took 15 minutes with thousands failing.
if {$place_repair_timing} {
  repair_timing -setup -skip_last_gasp -repair_tns 10
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_constrained
check_macros
check_supply {VDD VSS}

# REPORTS
source flow/scripts/reports.tcl
placement_report $out/reports/place.txt
write_db $out/4_place.odb
