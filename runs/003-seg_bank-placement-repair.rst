seg_bank: timing repair at placement
====================================

Placement ran global placement, repair_design and detailed placement with
no timing repair, and seg_bank placed at -392 ps at SS. The worst paths were
the table unit's (register to macro write data and enables), the index from
``lookup_index`` into the same logic, and the late select. All of them are
deep logic rather than long wires, and thousands of endpoints failed.

A first try with repair_timing over every failing endpoint, on an earlier
netlist, made the placement stage take 19 minutes instead of about 5:

.. code-block:: text

   [INFO RSZ-0094] Found 2970 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1082.464 |  -180746.1 | -2326266.0 |   2970 | train_idle$_SDFF_PN1_/D
       final |       5 |    2261 |       74 |     10 |    85 |    +0.2% | -757.770 |  -133423.6 | -1815420.5 |   2967 | train_idle$_SDFF_PN1_/D

We now repair only the worst tenth of the failing endpoints
(``repair_timing -setup -repair_tns 10``), which brings most of the worst
slack back at a small cost in run time.

==============================================  =============  ===============
Placed at SS, same netlist and floorplan        No repair      Repair, 10%
==============================================  =============  ===============
WNS (ps)                                        -392.1         -229.2
TNS (ns)                                        -655.6         -445.3
``lookup_hist`` to ``lookup_select`` (ps)       -359.8         -224.8
``lookup_index`` to macro pins (ps)             -392.1         -178.4
``rst_n`` to macro pins (ps)                    -222.7         -177.4
Register to register (ps)                       -313.6         -229.2
Hold at FF, ideal clock (ps)                    7.6            7.6
Placement stage run time                        5.1 min        7.0 min
==============================================  =============  ===============

The target of -53 ps at SS is still far off, and the rest is for the RTL:

* register to register: ``u_table_unit.lane[0].reading[1]`` to
  ``u_table_unit.lane[0].trained[1]``, -229 ps;
* register to macro: ``u_table_unit.lane[0].reading[0]`` to
  ``u_t_even.u_macro/we_in``, -195 ps;
* late select: ``lookup_hist`` to ``lookup_select[25]``, -225 ps against
  the bank's 140 ps share;
* reset: ``rst_n`` to ``u_t_even.u_macro/wd_in[0]`` through the clear walk,
  -177 ps against 303 ps.

The picture is the repaired run (green: table unit, yellow: row buffer).
Clock tree, routing and hold repair were not run, and the SRAM delays come
from the typical-only fakeram view with a 10% derate.
