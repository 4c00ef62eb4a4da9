seg_bank: timing repair of the netlist before placement
=======================================================

abc maps the netlist against one delay target and takes every input as
arriving at the clock edge. The cones behind ``lookup_index`` (450 ps),
``lookup_hist`` (450 ps) and ``rst_n`` (733 ps) therefore look short to it
and are mapped for area, with wide x1 gates such as OR4x1 and OR5x1 at 50
to 70 ps each. Placement's repair then has to mend them, and it takes only
the worst tenth of the failing endpoints (run 011).

The floorplan stage now runs a timing repair on the netlist against the
SDC before placement: unbuffering, upsizing, pin swaps and Vt swaps, over
every endpoint, with a margin of 100 ps for the wire that placement adds.
The worst slack fell by 150 to 190 ps from the unplaced netlist to global
placement in runs 010 and 3, and the repair at placement mends the rest.
The outline is still sized from the synthesized area, so it does not
move.

.. code-block:: text

   [INFO RSZ-0094] Found 799 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -49.115 |    -2457.3 |   -14421.4 |    799 | u_nt_even.u_macro/wd_in[10]
       final |       0 |    1951 |        0 |      0 |    65 |    +0.2% |   39.786 |    -1066.6 |        0.0 |    429 | u_t_even.u_macro/wd_in[10]
   [INFO RSZ-0051] Resized 1951 instances: 735 up, 0 up match, 0 down, 1216 VT

The unplaced worst slack is then +39.8 ps, and placement starts from
-161.4 ps instead of -235.3 ps. The numbers of failing endpoints that
placement's repair finds stay about the same (889 and 881).

==========================================  ==========  ==========  ==========
Placed at SS (flow report)                  Run 010     Run 3       Run 4
==========================================  ==========  ==========  ==========
Netlist                                     run 010     run 3       run 3
Repair before placement                     none        none        100 ps
Setup WNS before placement repair (ps)      -214.7      -235.3      -161.4
Setup WNS (ps)                              -17.5       -68.6       -13.4
Setup TNS (ns)                              -0.90       -9.98       -0.57
Failing endpoints (placed database)         113         424         108
Hold WNS at FF, ideal clock (ps)            -8.2        -1.2        -8.0
Utilization                                 54.5%       54.6%       53.5%
Cells placed                                23,202      24,285      23,640
Cell area (um2)                             2,963.3     3,050.0     2,989.4
Vt share R / L / SL                         61/30/9.5   64/30/5.9   60/28/11
Outline (um)                                128.736     130.464     130.464
==========================================  ==========  ==========  ==========

The worst path left is the command index into the ``match`` registers of
the buffer rows, through the compare with each tag's index:

.. code-block:: text

   Startpoint: train_index[6] (input port clocked by clk)
   Endpoint: u_table_unit.lane[0].match[26]$_DFFE_PP_
        9   13.7   84.8   46.1  426.1 v train_index[6] (in)
       10   12.3   54.0   55.9  482.0 v _26793_/Y (BUFx2_ASAP7_75t_SL)
        1    0.6   15.3   61.8  543.8 ^ _26817_/Y (XOR2x2_ASAP7_75t_R)
   ...
        1    0.7   18.5   41.2 1021.6 ^ _28129_/Y (AO21x1_ASAP7_75t_R)
                                -13.4   slack (VIOLATED)

The other failing groups are the held rows' ``report`` (-9.1 ps), the
macro write data (-7.7 to -4.0 ps) and the row buffer's ``written``
(-6.2 ps), ``walk_row`` (-3.4 ps) and a few row states (-2.5 ps and
better). Hold at FF before hold repair is -8.0 ps on the macro data pins,
as in run 010.

The ten bench runs pass on this RTL. Clock tree, routing and hold repair
were not run, and the SRAM delays come from the typical-only fakeram view
with a 10% derate. The picture is this run (green: table unit, yellow: row
buffer).
