# DETAILED ROUTE
# A pass took 14 to 23 minutes at first (20,033, 6,139 and 5,697 violations
# after the first three), and seg_bank's count stalled in its later passes,
# so fusion stops earlier: the router counts its passes from 0, so this
# stops it after its fifth. What is left stands in the DRC count.
set route_end_iteration 4
