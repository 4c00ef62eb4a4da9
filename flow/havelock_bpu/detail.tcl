# DETAILED ROUTE
# The router runs until no violation is left, or after its 31st pass (it
# counts from 0). Stopped after its ninth pass, as up to run 087, it left 2
# to 3 markers that had stood since its sixth (1,503, 245, 176, 21, 12, 12,
# 2, 2, 2 in run 087, seven minutes in all), so the passes that follow cost
# little against the top's sign-off.
set route_end_iteration 30
