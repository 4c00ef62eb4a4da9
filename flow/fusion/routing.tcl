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

# SLEW MARGIN AT GLOBAL ROUTE
# Run 087's fusion had no slew miss at global route and four after routing
# (_55707_/Y at 332.5 ps, its loads at up to 334.1 ps against 320). With
# repair aiming 10 percent below the limit (record 089), the same net
# (_28201_) read 243.8 ps on the global route and 320.6 ps after routing,
# 1.31 times as much, so repair at global route aims 25 percent below it.
set grt_slew_margin 25

# ECO
# Setup repair in the ECO inserts no buffers. It builds their trees on the
# incremental global route, which reached 1 of the 6 pins of a net that
# rebuffering had made (RSZ-0074), and the stage stopped.
set eco_setup_buffering 0
