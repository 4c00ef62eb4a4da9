# DETAILED ROUTE
# The router runs until no violation is left, or after its 31st pass (it
# counts from 0). Stopped after its fifth pass, as before, it left 71
# violations at the mouth of the macro column (runs 076 to 082) while the
# count was still falling (293, then 71); run on, it reached 55, 29, 4 and
# 0 after its ninth pass (record 083).
set route_end_iteration 30
