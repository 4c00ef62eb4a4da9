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
