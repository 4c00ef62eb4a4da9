# SYNTHESIS
set macros {fakeram_256x128}
# LVT first, so the flops are LVT for their shorter clock to output.
set synth_vt {L R}
set abc_delay_ps 800
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.9

# FLOORPLAN
set utilization 0.56
# Taps, repair and hold buffers and the clock tree, over the scan netlist.
set growth 0.20
set macro_height 84.0
# The rows stop one row short of the north and south edges, so that the
# edge rails get their vias. The macros stand 0.288 um up, on the M4 tracks,
# and five rows above them run the whole width.
set die_height 86.4
set core_margin 0.27
set macro_y 0.288
# The E column holds the E lane alone, about a third of the placed cell
# area (run 066), and the O column the rest.
set e_share 0.34
# Room east of NT_O for the M4 pins and their vias up to M6.
set pin_strip 1.728
set min_column 14.0
set row_halo_x 1.0
set row_halo_y 0.24
set tap_distance 25
# Room for hold buffers at the macro pin edges, see the run record.
set pin_edge_keepout 2.16

# ROUTING
set route_layers {M1 M6}

# POWER
set strap_pitch 5.4
# The M5 pitch leaves its last pair 4.1 um from the core's east edge, where
# rows run above u_nt_odd to the port buffers. In run 103 the static drop
# of VSS peaked there at 0.785% (input8977, a port buffer at
# (128.41, 85.05)), against 0.40% in the same row beside the pair, and a
# clock buffer in the same corner peaked at 0.600% in run 101. One more
# pair beside that edge (flow/common/pdn.tcl) shortens the rails there:
# trial 104 read 0.405% on VSS and 0.43% on VDD, both in the bank's middle.
set east_edge_strap 1

# PLACEMENT
# Placement repair may swap critical cells to SLVT, within the 35% share.
set place_vt {R L SL}
set place_density 0.62
set place_repair_timing 1

# CLOCK TREE
# The SRAM clock pins aim at the registers' mean, so that the write data,
# which come from buffer state, meet the macros' hold without delay cells.
set cts_hung_offsets {fakeram_256x128 0}
set cts_shared_macro_feed 1
set cts_trim_ungated 1
# The tree is SLVT, as fusion's is (its settings give the reason). On the
# rebuild of commit 883ed5d (record 100) the insertion fell from 325 to
# 286 ps at the tree, and hold at global route from -15.8 to -10.6 ps.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}
# About 200 endpoints fail after the tree, so setup repair takes all of
# them rather than the common 2%.
set cts_repair_tns 100

# REPORTS
# Groups drawn in their own colours in the placement picture: the E lane,
# the O lane, the row buffer and the training fields.
set picture_groups {{u_table_unit.lane\\\[0*} {u_table_unit.lane\\\[1*} u_row_buffer.* field_*}

# SCAN
set scan_group_by_clock 1
