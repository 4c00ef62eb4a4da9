seg_bank: the RTL of run 013 on the current budgets
===================================================

Commit a7f6986 changed two input budgets of the bank. ``fetch_valid`` now
arrives at the reset pin's half period plus 250 ps (783.3 ps, was 680 ps),
since the top's take waits for ``redirect_valid`` and ``rst_n``. The scan
ports take half the period plus 200 ps of top wire (733.3 ps in ``func``).
Run 013's database timed with these constraints is unchanged, but placement
reads them as well. This run places main at commit b60ed3b (the RTL of
run 013 and the constraints of a7f6986), so it gives the bank's figures on
main:

.. code-block:: text

   [INFO RSZ-0099] Repairing 88 out of 884 (10.00%) violating endpoints...
          0* | ... | -163.679 |    -6828.4 |   -45805.2 |    884 | u_table_unit.lane\[1\].report\[14\]$_DFFE_PP_/D
       final | ... |  -17.213 |     -101.5 |     -373.1 |     68 | u_row_buffer.lookup_select\[28\]$_DFFE_PP_/D

===========================================  ==========  ==========
Placed at SS (flow report)                   Run 013     This run
===========================================  ==========  ==========
Constraints                                  a5902f2     a7f6986
Setup WNS before placement repair (ps)       -143.6      -163.7
Setup WNS (ps)                               -12.9       -19.5
Setup TNS (ns)                               -0.20       -0.50
Failing endpoints (placed database)          53          78
Hold WNS at FF, ideal clock (ps)             -6.8        -7.1
Utilization                                  51.7%       51.7%
Cells placed                                 20,912      20,939
Cell area (um2)                              2,885.8     2,887.3
Vt share R / L / SL                          56/34/10    56/34/9.8
===========================================  ==========  ==========

The worst path is again the command index into the ``match`` registers of
the buffer rows (-19.5 ps), as in run 012. The others are the late select
(-17.4 ps), the row states (-14.8 ps), ``lookup_valid`` behind the later
``fetch_valid`` (-12.1 ps), the write data of NT_O (-10.2 ps) and the held
rows' reports (-7.9 ps).

Runs 015 and 016 were placed with the same constraints as this run, so this
run, not run 013, is their reference. Keeping the compares as nets (run 015,
-19.4 ps, TNS -0.40 ns, 70 failing endpoints) is then level with it, and
the text of branch ``bank-ready`` (run 016, -34.9 ps) is 15 ps worse.

Clock tree, routing and hold repair were not run, and the SRAM delays come
from the typical-only fakeram view with a 10% derate. The picture is this
run (green: table unit, yellow: row buffer).
