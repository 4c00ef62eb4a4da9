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

# PORT BUFFERS (flow/common/ports.tcl)
source flow/common/ports.tcl
if {![info exists port_buffer]} { set port_buffer BUFx4f_ASAP7_75t_R }
buffer_ports_near_rows $port_buffer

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
