# DETAILED ROUTE
# The router's later passes hardly moved: 170, 157, 150, 141 and 141
# violations in passes 5 to 9, mostly M6 shorts, at about five minutes a
# pass. The router counts its passes from 0, so this stops it after its
# sixth pass, and what is left stands in the DRC count.
set route_end_iteration 5
