# DETAILED ROUTE
# On stand-in views the first pass took six minutes and left 1,470
# violations. The route stops after its eighth pass, so that the top's
# final database and GDS follow within the hour. What is left stands in the
# DRC count.
set route_end_iteration 8
