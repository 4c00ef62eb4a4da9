seg_bank: buffer removal and the share of repaired endpoints
============================================================

After run 010 two RTL changes went into the bank. The trainer now steps
every counter of the row and lets the slot's select and choice pick the one
that keeps its step, so the row data no longer waits for the 16:1 counter
select. The next values of the registers with a reset (``pending``, the row
states, ``return_data``, the wait counter and the age order) are kept as
nets, so that ``rst_n`` meets only their last gate. Unplaced at SS the
worst slack moved from -66.5 to -49.1 ps and the total from -18.0 to
-14.4 ns, and the mapped cells from 16,396 to 17,160. The wider trainer
widens the outline from 128.736 to 130.464 um.

Run 2 placed this netlist with ``remove_buffers`` in the floorplan, since
run 010 had shown ``rst_n`` and ``lookup_hist`` on strings of abc's BUFx2.
It removed 1,682 buffers, and placement's ``repair_design`` put 750 back.
The input ports then drove their loads directly, because no buffer is put
back at a port:

.. code-block:: text

   Startpoint: lookup_index[3] (input port clocked by clk)
       20   27.9  219.9  106.8  556.8 ^ lookup_index[3] (in)
                            -57.4   slack (VIOLATED)

Run 3 placed the same netlist with abc's buffers kept, as in run 010, and
came out worse than run 010 although the netlist is better unplaced. Timing
repair at placement takes the worst tenth of the failing endpoints, and this
netlist had fewer of them after global placement, so fewer were repaired:

.. code-block:: text

   run 010  [INFO RSZ-0099] Repairing 173 out of 1730 (10.00%) violating endpoints...
            final ...  -16.678 |    -1232.9 |     -779.3 |    101
   run 3    [INFO RSZ-0099] Repairing 88 out of 881 (10.00%) violating endpoints...
            final ...  -64.705 |    -3845.6 |   -10016.7 |    431

The worst paths left in run 3 are the ones that the repair did not reach,
for example ``lookup_index`` through the tag compare (XNOR2x2_R, OR4x1_L,
OR5x1_L, 62 to 67 ps each) to ``pending``, -68.6 ps.

=========================================  =========  =========  =========
Placed at SS (flow report)                 Run 010    Run 2      Run 3
=========================================  =========  =========  =========
Netlist                                    run 010    new        new
abc's buffers                              kept       removed    kept
Setup WNS (ps)                             -17.5      -57.4      -68.6
Setup TNS (ns)                             -0.90      -16.16     -9.98
Failing endpoints (placed database)        113        626        424
Hold WNS at FF, ideal clock (ps)           -8.2       -6.4       -1.2
Utilization                                54.5%      54.7%      54.6%
Cells placed                               23,202     24,227     24,285
Vt share R / L / SL                        61/30/9.5  63/30/6.8  64/30/5.9
=========================================  =========  =========  =========

We keep abc's buffers, and the cause of run 3 is taken up in run 012.
The ten bench runs pass on the new RTL. The mutant run on it catches 29 of
30 mutants and 20 of 20 control mutants, as on the RTL before it. Its
survivor is new: bit 0 of the constant in the trainer's counter compare
(``select == 3'(c)`` in ``bank_trainer``) inverted in bank 2, which steps
the wrong counter of one ``A[5]`` pair. The earlier survivor,
the ``return_probe`` enable of a non-branch slot, was not drawn. Clock
tree, routing and hold repair were not run.
