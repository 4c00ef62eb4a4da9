# SYNTHESIS
set macros {fakeram_256x64 fakeram7_64x256}
# LVT flops, since every failing path of the partition starts or ends at one.
set synth_vt {L R}
set abc_delay_ps 800
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.9

# FLOORPLAN
set utilization 0.56
# Taps, repair and hold buffers and the clock tree, over the scan netlist.
# Run 095 grew 14.9% from the scan netlist to the routed design before fill
# (4,495.8 to 5,166.5 um2) and ended at 58.75% on an allowance of 0.08. With
# 0.14 the height rounds up to 138.24 um, 56.0% on run 095's cells.
set growth 0.14
# The width is the fusion macro pair and a 33.3 um column, which leaves a top
# region of about 44 um below fusion in a die two banks high. The height
# then comes from the utilization target.
set fusion_width 99.792
set core_margin 0.27
set min_column 14.0
set row_halo_x 1.0
set row_halo_y 0.24
set tap_distance 25
set pin_edge_keepout 2.16

# POWER
set strap_pitch 5.4

# PLACEMENT
# SLVT is offered to timing repair alone, which swaps only cells on failing
# paths, and its share is read from the placement report against 35%.
set place_vt {R L SL}
set place_density 0.62
set place_repair_timing 1

# ROUTING
set route_layers {M1 M6}

# CLOCK TREE
# Far leaves are mended after the tree (flow/common/cts.tcl): in run 087
# the eight clock gates' registers lay in two groups 70 um apart, and 23
# leaves reached a register more than 30 um from their buffer.
set cts_leaf_reach 30
# The tree is SLVT. Every port path of the partition is timed from the
# registers' mean arrival, late derated at the reference and early derated
# at the capture, so each picosecond of insertion costs about a tenth of a
# picosecond of setup on every boundary path. On the rebuild of commit
# 883ed5d (record 100) the LVT tree stood 346 ps deep at global route with
# a register spread of 62 ps, and lookup_set[1] into
# u_fusion_unit.lane[1].trained[2] read -40.4 ps; the SLVT tree stood
# 289 ps deep with a spread of 46 ps, and the same stage read -27.5 ps.
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx12f_ASAP7_75t_SL}

# REPORTS
# Groups drawn in their own colours in the placement picture.
set picture_groups {u_choice_unit.* u_fusion_unit.* u_select.* u_row_buffer.*}

# SCAN
set scan_group_by_clock 1
