seg_bank: prediction-index compares kept as nets
================================================

Runs 012 and 014 had the prediction index's compares mapped by abc into
strings of wide OR gates together with the logic after them. We kept the
tag, command and buffer-row compares (``tag_at_pred``, ``cmd_at_pred``,
``row_at_pred``) as nets, so that each is mapped as an equality alone and
the netlist repair in the floorplan can size it. Unplaced at SS the worst
slack went from -49.1 to -52.1 ps and the total from -14.4 to -9.2 ns. The
netlist repair took the worst slack to +58.3 ps against +39.8 ps in run 012.

Placed with the scan chains stitched, on the flow of run 013 and the
constraints of commit a7f6986 (``fetch_valid`` 783.3 ps, scan ports
733.3 ps). Run 017 places the RTL of run 013 with the same constraints and
is the reference:

.. code-block:: text

   [INFO RSZ-0099] Repairing 91 out of 919 (10.00%) violating endpoints...
          0* | ... | -164.172 |    -8885.9 |   -47626.0 |    919 | u_row_buffer.lookup_select\[29\]$_DFFE_PP_/
       final | ... |  -17.595 |     -227.1 |     -215.5 |     34 | u_row_buffer.lookup_select\[11\]$_DFFE_PP_/

===========================================  ==========  ==========
Placed at SS (flow report)                   Run 017     This run
===========================================  ==========  ==========
Setup WNS before placement repair (ps)       -163.7      -164.2
Setup WNS (ps)                               -19.5       -19.4
Setup TNS (ns)                               -0.50       -0.40
Failing endpoints (placed database)          78          70
Hold WNS at FF, ideal clock (ps)             -7.1        -9.5
Utilization                                  51.7%       51.5%
Cells placed                                 20,939      20,896
Vt share R / L / SL                          56/34/9.8   56/35/10
===========================================  ==========  ==========

The compares no longer set the worst paths, which are now the late select
(-19.4 ps), the row states (-15.2 ps), ``walk_row`` (-14.4 ps) and
``train_seg_bits`` (-13.6 ps). The change is level with run 017 within the
spread of abc's mapping, so we did not keep it, and seg_bank stays on the
RTL of run 013. The ten
bench runs passed on this RTL. Clock tree, routing and hold repair were not
run.
