source flow/common/load.tcl
source flow/common/backend.tcl
source flow/common/scan.tcl
read_db $out/3_pdn.odb
source $platform/setRC.tcl
source flow/common/layer_rc.tcl
set_dont_use $place_dont_use
# The timing-driven placement keeps some of its resizes, so the fixed
# cells' own masters are taken before it.
set firm [firm_masters]

# GLOBAL PLACEMENT
# A first pass without pins gives place_pins the cell locations, then the
# timing-driven pass places everything against the pins.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# Until the chains stand every SI pin is tied, so the SDC times no scan
# path here.
read_sdc_strict $::env(SDC_FILE)
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN
# The chains are stitched on the final global placement, so that their
# links do not pull it. Stitched before the timing-driven pass, seg_bank's
# global route read -93.6 ps with its chains grouped by clock net and
# -34.9 ps with the plain order, against -26.6 ps stitched here (record
# 094). The SDC is read again once the chains stand, since its scan
# exceptions apply only where a pin hangs on scan_in.
stitch_chains
read_sdc_strict $::env(SDC_FILE)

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
narrow_firm $firm place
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
