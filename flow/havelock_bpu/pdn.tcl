source flow/common/load.tcl
read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH PHASE
# VSS straps on M8 and M9 lie a quarter mesh pitch north and east of the
# first bump row and column, VDD straps a quarter pitch south and west of
# them. With five mesh pitches to a bump pitch, every pad then covers two
# straps of its rail on each layer, 2.5 and 7.5 um from its centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
lassign [bump_sites [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] first_x first_y
set quarter [expr {$mesh_pitch / 4}]
set m9_offset [expr {fmod($first_x + $quarter - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod($first_y + $quarter - $core_y, $mesh_pitch)}]

# M7 PAIRS
# M7 carries a VSS and a VDD strap side by side, so that every row of the
# top reaches both rails equally far. One pair is centred in the channel
# west of fusion. The east channel lies 107.8 um further, 0.2 um off the
# 10.8 um pitch, and its pair must stay over its rows.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fusion"} { set fusion_box [$inst getBBox] }
}
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster seg_bank] getWidth]]
set channel_x [expr {([ord::dbu_to_microns [$die dx]] - [ord::dbu_to_microns [$fusion_box getDX]] - 2 * $bank_width) / 2}]
set west [expr {[ord::dbu_to_microns [$fusion_box xMin]] - $channel_x / 2}]
set east [expr {[ord::dbu_to_microns [$fusion_box xMax]] + $channel_x / 2}]
set m7_offset [expr {fmod($west - $m7_pair / 2 - $core_x, $m7_pitch)}]
set miss [expr {fmod($east - $west + $m7_pitch / 2, $m7_pitch) - $m7_pitch / 2}]
if {abs($miss) > ($channel_x - 2 * $row_halo_x - $m7_pair - 0.544) / 2} {
  error "pdn: the M7 pair in the east channel lies $miss um off its centre"
}

# TOP GRID
# Rails on M1 and M2 under the top's rows, M7 straps over the whole die,
# and the M8 and M9 mesh that the bumps feed. The M7 straps meet the rails
# through via stacks and the partitions' M6 straps directly.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pair - 0.544}] -pitch $m7_pitch \
  -offset $m7_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
  -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 get the same V6 pitch as the partition
# grid below: at pdngen's default pitch their V6 cuts stood 34 nm apart
# against the deck's 45 nm (11,752 misses in run 062).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default V8 array breaks the deck's spacing on this kit.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# Only a connection: the partitions bring their own M6 straps as pins.
# pdngen's V6 cuts otherwise stand closer than the deck allows.
# The first rows stand one row height (row_halo_y) from a partition's north
# and south edges, and their rail there reaches 3 nm into a halo of that
# height, where pdngen drops its via stacks: in run 076 the VDD rail of the
# first row over fusion reached M7 only through 50 um of M1 and M2 (26.2 mV
# at its cells in the own IR check, against 7.6 mV on VSS). The halo is
# therefore 20 nm short of a row height, so that it still cuts the rail on
# the partition's edge and no longer the first row's.
set pdn_halo_y [expr {$row_halo_y - 0.02}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $macros -halo "$row_halo_x $pdn_halo_y $row_halo_x $pdn_halo_y"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_supply {VDD VSS} floorplan
write_db $out/3_pdn.odb
