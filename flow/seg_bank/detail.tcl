# DETAILED ROUTE
# The route of run 045 stalled at about 150 violations over u_nt_odd from
# its fifth pass, and was stopped after six. With only the port nets
# crossing that macro the router gets 20 passes, which it ends early once
# clean. It counts its passes from 0.
set route_end_iteration 19
