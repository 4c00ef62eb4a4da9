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
