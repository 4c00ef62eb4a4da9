# GLOBAL ROUTE
# Over the macros M6 is the only free horizontal layer, and every east-west
# net of the bank crosses at least one macro, so M6 keeps its whole
# capacity. A flat 0.2 left 4,807 overflows at the eastern pin edge.
set route_adjustment {M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.0}

# REPAIR
# Setup repair takes every failing endpoint, about 300 on this floorplan.
# Its changes and the hold buffers then left the incremental route with
# congestion (GRT-0116), so the bank is routed again whole after repair.
set route_repair_tns 100
set grt_incremental 0

# SETUP MARGIN AT GLOBAL ROUTE
# The segment lanes leave the bank unregistered, and their output paths
# (field_select to train_seg_bits) lost about 22 ps from global route to
# sign-off in run 099 (-4.2 ps at the stage, -26.8 ps signed), where the
# wires of their weak AND-OR cells were extracted heavier. Repair at global
# route therefore aims 15 ps beyond zero: on the SLVT tree of record 100
# the stage read -1.8 ps in place of -7.3 ps, with hold at -5.4 ps in place
# of -10.6 ps.
set grt_setup_margin_ps 15

# ECO
# Setup repair on the routed bank gained 1.1 ps (-33.1 to -32.0 ps on run
# 095), and the detailed router, mending kept wires around its 56 new and
# resized cells, lengthened branches of three scan-enable trees: 29 pins
# ended 20 to 25% over the slew limit. The bank's ECO repairs slew and hold
# only.
set eco_setup_repair 0
# Run 101's ECO left 13 SRAM write-data pins at -2.0 ps of hold at FF, where
# its own estimate read +5.1 ps. Its hold repair therefore aims 7 ps further
# than the 5 ps of the earlier stages.
set eco_hold_margin_ps 12
