# GLOBAL ROUTE
# The fusion macros leave M5 as the only vertical layer over the southern
# half, and M6 the only horizontal one, so both keep their whole capacity.
# A flat 0.2 left 1,383 overflows, 853 of them on M5 along the macros'
# north edge.
set route_adjustment {M2 0.15 M3 0.15 M4 0.1 M5 0.0 M6 0.0}

# OpenROAD's incremental global route ended fusion's repair with GRT-0228
# (an edge usage of 65534, an underflow) once the fusion macros were
# flipped, as it had the top's. Fusion therefore repairs on the first
# route's parasitics and then routes again whole.
set grt_incremental 0
