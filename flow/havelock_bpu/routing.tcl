# SLEW MARGIN AT GLOBAL ROUTE
# The nets from the row strip north of fusion to the top region south of it
# cross fusion, where no repeater can stand. On run 087's databases the
# global route's estimate read 253.6 ps at _6230_/B and 290.6 ps at
# _6208_/A, and sign-off read 398.2 and 425.8 ps on the extracted wires
# (36.4 fF of wire against 45.1 fF on the first). Repair at global route
# therefore aims 30 percent below the 320 ps limit, which takes such a
# net's driver to a strong buffer at the near end.
set grt_slew_margin 30

# SETUP MARGIN AT GLOBAL ROUTE
# With the slew margin, the global route stage ended at -7.9 ps and the
# routed top at -17.7 ps, on fetch_addr[43] to u_fetch_history.a2[2] across
# fusion, so repair at global route aims 20 ps beyond zero.
set grt_setup_margin_ps 20
