source flow/common/load.tcl
read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, straps on M5 and M6. The top reaches
# the M6 straps through M7, so they are the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# A level whose last M5 pair ends further from the core's east edge than
# the pitch leaves elsewhere may add one pair beside that edge
# (east_edge_strap 1), so that the rows there reach a strap through a short
# stretch of the M1 and M2 rails.
if {[info exists east_edge_strap] && $east_edge_strap} {
  set core [[ord::get_db_block] getCoreArea]
  set core_width [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  # The offset is the centre line of the pair's first strap. The pair is
  # 0.312 um wide from that strap's west edge, and its east edge stays
  # 0.54 um inside the core.
  set east_offset [expr {$core_width - 0.54 - 0.312 + 0.06}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $east_offset \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The fakeram supply pins are M4 bars across the whole macro, met by the
# M5 straps that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo "$row_halo_x $row_halo_y $row_halo_x $row_halo_y"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supply {VDD VSS} floorplan
write_db $out/3_pdn.odb
