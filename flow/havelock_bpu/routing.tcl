# ECO GLOBAL ROUTE
# In run 076 the ECO put a buffer at each of the 44 pred_* ports in the row
# strip north of fusion, and its incremental global route stopped on the
# congestion there (GRT-0232), while a whole global route of the same
# placement ended with no overflow. The top's ECO therefore routes every
# net from a new global route.
set eco_incremental 0
