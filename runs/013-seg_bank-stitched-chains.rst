seg_bank: the netlist of run 012 with the scan chains stitched
==============================================================

The flow now stitches the two scan chains of the bank by location after the
first global placement and removes the tie cells that held SI low. This run
places the netlist and floorplan of run 012 (commit a5902f2) with that
flow, so it gives the bank's current figures. The chains hold 1,514 flops
each:

.. code-block:: text

   scan: 3028 flops in chains: scan_in[0] 1514, scan_in[1] 1514
   [INFO RSZ-0099] Repairing 96 out of 962 (10.00%) violating endpoints...
          0* | ... | -143.551 |    -4586.3 |   -48931.9 |    962 | u_row_buffer.lookup_select\[10\]$_DFFE_PP_/D
       final | ... |  -13.133 |      -47.7 |     -200.4 |     59 | u_table_unit.lane\[1\].match\[11\]$_DFFE_PP_/D

===========================================  ==========  ==========
Placed at SS (flow report)                   Run 012     This run
===========================================  ==========  ==========
Scan chains                                  SI tied     stitched
Setup WNS (ps)                               -13.4       -12.9
Setup TNS (ns)                               -0.57       -0.20
Failing endpoints (placed database)          108         53
Hold WNS at FF, ideal clock (ps)             -8.0        -6.8
Utilization                                  53.5%       51.7%
Cells placed                                 23,640      20,912
Cell area (um2)                              2,989.4     2,885.8
Vt share R / L / SL                          60/28/11    56/34/10
===========================================  ==========  ==========

The cell count falls by the 3,038 SI tie cells. The worst path is the lane
bit of the prediction index into the ``match`` registers of a new buffer
row. It is set by the port's wire and the fan-out of the prediction's lane
select (``lookup_index[0]`` 68 ps at the pin, an AND3x1 of 91 ps and a
BUFx2 of 85 ps that drives 23 loads):

.. code-block:: text

   Startpoint: lookup_index[0] (input port clocked by clk)
   Endpoint: u_table_unit.lane[1].match[11]$_DFFE_PP_
        6   19.7   68.4  518.4 ^ lookup_index[0] (in)
        5    4.1   91.5  609.9 ^ _20819_/Y (AND3x1_ASAP7_75t_R)
       23   20.8   85.1  695.0 ^ place9122/Y (BUFx2_ASAP7_75t_L)
   ...
        1    0.7   18.0 1020.3 ^ _26948_/Y (NOR2x1_ASAP7_75t_R)
                                -12.9   slack (VIOLATED)

The other failing groups are the late select (-8.7 ps), ``train_seg_bits``
(-8.6 ps), the row states and ``written`` (-4.1 to -0.2 ps), the macro
enables and write data (-4.2 to -2.9 ps), and ``train_idle`` and
``train_done`` (-1.8 and -0.4 ps).

The early sign-off run on this database passes (placement, exceptions,
constrained, sdc: 13,420 timed endpoints). The ten bench runs pass on the
RTL of commit a5902f2 with the traces of that commit. Clock tree, routing
and hold repair were not run, and the SRAM delays come from the
typical-only fakeram view with a 10% derate. The picture is this run
(green: table unit, yellow: row buffer).
