# DETAILED ROUTE
# On stand-in views the first pass took six minutes and left 1,470
# violations. The router counts its passes from 0, so this stops it after
# its ninth pass, and the top's final database and GDS follow within the
# hour. What is left stands in the DRC count.
set route_end_iteration 8
