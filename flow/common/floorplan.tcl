source flow/common/load.tcl

# NETLIST AND CONSTRAINTS
read_verilog $out/1_synth.v
link_design $top
read_sdc_strict $::env(SDC_FILE)
check_constrained

# Standard-cell area of the netlist, which sizes the outline.
proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Round up to a multiple of step, in microns.
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# OUTLINE, MACROS, PINS, KEEP-OUTS
source flow/$level/floorplan.tcl
check_macros

# TAPS
# Rows within the halo of a macro side are cut before the taps go in.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# TIES
# Each tie output drives one pin, so that SI ties stay local until stitching.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

report_design_area
write_db $out/2_floorplan.odb
