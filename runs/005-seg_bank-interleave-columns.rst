seg_bank: macros paired by interleave
=====================================

The bank was first built with the macro order of the architecture notes,
T_E, T_O, NT_E, NT_O from the west edge, each table's E and O macros facing
a logic column. Global routing of the placed bank (M2 to M6, 30 extra
iterations) left 4,655 overflows, nearly all of them on the horizontal
layers above and beside the middle macros:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              170916         48197           28.20%             3 /  0 / 1296
   M6              195688         92449           47.24%             3 /  0 / 3230
   Total           969673        414055           42.70%             9 /  0 / 4655

Sorted by position, the overflow lay between x = 40 and 75 um, over T_O and
NT_E, and the nets named there were mostly ``u_t_odd.rdata`` and
``u_nt_even.rdata``. The write-back rows of the table unit are kept per
interleave, each holding the T and NT halves of one row (interface
specification, section Table access rules). With the tables paired, the E
rows had to reach T_E in the west column and NT_E in the east column, and
the O rows likewise, so 256 bits of read and write data crossed two macros
on M6, the only horizontal layer above them.

We now pair the macros by interleave: T_E and NT_E face the E column, T_O
and NT_O face the O column, and NT_E and T_O stand back to back. Each
column then holds one lane of the table unit, and only the row-buffer fill
and the control cross the macros.

=============================================  ===============  ===============
Same netlist (22,078 cells, 2,984 um2)         By table         By interleave
=============================================  ===============  ===============
Order from the west edge                       T_E T_O NT_E     T_E NT_E T_O
                                               NT_O             NT_O
Global route overflow                          4,655            783
M6 usage                                       47.2%            32.6%
Wire length after global route                 298,015 um       265,801 um
Routability estimate at placement              0.75             0.74
Setup WNS at SS, placed                        -170.8 ps        -190.0 ps
Setup TNS at SS, placed                        -364.2 ns        -379.2 ns
Hold WNS at FF, ideal clock                    2.2 ps           2.5 ps
=============================================  ===============  ===============

The placed slack moved by 19 ps, within the spread between runs, and the
worst paths remain inside the table unit (``u_table_unit.lane[0].trained[0]``
to ``u_table_unit.pending[5]``, -190 ps). The 783 overflows left lie over
NT_O and the east strip, where the read data of both lanes meets the row
buffer (``u_nt_odd.rdata`` is named most often).

This changes the macro order that the architecture notes and the design
plan give, so the plan's floorplan section needs the same change. Only
global routing was run, with a layer adjustment of 0.25 on M2 to M6.
Detailed routing, the clock tree and hold repair were not run. The picture
shows the interleave order (green: table unit, yellow: row buffer).
