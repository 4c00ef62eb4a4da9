Scan chains grouped by clock gate: hold cells and utilization
==============================================================

The third attempt on the utilization class, and one on hold at fusion,
in a scratch build folder on commit 7c408fb with one change. Record 084
found that over half of fusion's hold cells (1,766 of 2,880) and a third
of seg_bank's (1,231 of 3,474) lie on chains that end at a register's
scan input.

Cause read on run 082's final databases
----------------------------------------

Each scan-input net was followed back through its hold cells to the
register that drives it, and the two registers' clock nets compared: the
same leaf net, the same clock gate (or the ungated clock) through
different leaves, or different clock gates.

==========================  ==================  ==================
run 082, ``6_final.odb``    seg_bank            fusion
==========================  ==================  ==================
chain steps, same leaf      429 (0 hold cells)  1,086 (0)
same clock gate             226 (2)             915 (21)
across clock gates          2,243 (1,229)       2,836 (1,745)
==========================  ==================  ==================

So the scan path's hold cells sit almost all on chain steps between the
branches of two clock gates, whose skew the shift path carries. fusion's
worst hold endpoint at sign-off is a chain step between two table rows
(``u_fusion_unit.lane[1].row[1].row_bits[171]`` to ``row[2]``'s scan
input, -11.5 ps at FF, run 082); whether those two registers sit under
different clock gates was not read.

Change under trial
------------------

``flow/common/scan.tcl``: after the snake order of each chain, the
registers of one clock net are kept together, each group in the snake's
order and the groups in the order in which the snake first meets them
(``group_by_clock``). The chains' lengths stay as they were (seg_bank
1,515 and 1,514).

Results
-------

seg_bank, from run 082's power grid to global route:

==========================================  ==============  ==============
seg_bank                                    run 082         trial
==========================================  ==============  ==============
chain steps across clock gates              2,243           41
hold cells on scan paths at global route    1,151           11
hold cells at global route, all             3,389           3,231
utilization at global route                 60.7%           60.4%
setup WNS at SS, global route (ps)          -14.3           -14.7
hold WNS at FF, global route (ps)           +2.7            -25.3
==========================================  ==============  ==============

The scan steps across gates nearly vanish, and with them the hold cells on
scan paths, but the total falls by only 158 cells (0.3 points): most of
seg_bank's scan-path hold cells were on a register output that also
feeds the SRAM write data, so the write data still needs them (record
084). Hold repair also stopped short in the trial (``Unable to repair all
hold checks within margin`` at the tree and at global route, -24.2 ps
left at ``u_nt_even.u_macro/wd_in[92]``), so the trial's cell count is
not the count of a complete repair.

fusion stopped in placement at first:

.. code-block:: text

   train_idle$_SDFF_PN1_ (SDFHx1_ASAP7_75t_L) overlaps train_done\[7\]$_SDFF_PN0_ (SDFHx2_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

The floorplan fixes ``train_done`` and ``train_idle`` side by side, and
the placement repair sized ``train_done[7]`` up to SDFHx2, which then
overlaps its fixed neighbour. The same repair left it at SDFHx1 in run
082; the new chain order changed what the repair did. This is a weakness
of the floorplan's fixed registers (no room for a larger size) that the
trial exposed, and it is not yet mended. fusion's figures under the new
order are not known.

fusion again, with ``train_idle`` fixed one register width further east
(``column_x + 9 * 1.35`` in ``flow/fusion/floorplan.tcl``) so that the
repair has room, from synthesis of run 082 to global route:

==========================================  ==============  ==============
fusion                                      run 082         trial
==========================================  ==============  ==============
chain steps across clock gates              2,836           81
hold cells on scan paths at global route    1,766 (final)   38
hold cells at global route, all             2,880           2,411
utilization at global route                 60.8%           60.0%
setup WNS at SS, global route (ps)          -49.2           -61.0
setup TNS at SS, global route (ns)          -14.76          -17.11
hold WNS at FF, tree (ps)                   -34.1           +4.2
hold WNS at FF, global route (ps)           -11.3           +0.5
==========================================  ==============  ==============

On fusion the grouping takes the scan-path hold cells out (469 fewer
hold cells, and utilization 0.8 points lower at global route), and hold repair completes at the tree and at
global route, where run 082's stopped with -34.1 and -11.3 ps left; the
hold misses of fusion's sign-off are scan steps between table rows. Setup
at global route reads 11.8 ps worse; fusion's setup moved by 9.8 ps in
record 083's band trial, which changed only where fixed registers sit, so the
cause of this move was not read. The trial was not routed.

The fusion trial was then routed (with the router's five passes of
commit 7c408fb, so its routing is not judged), taken through the final
stage, and read by ``signoff run --only slack``:

.. code-block:: text

   fail setup/func/SS: -0.082442 ns (at least 0), lookup_set[0] to u_fusion_odd.u_macro/wd_in[174]; 889 of 10843 endpoints miss
   fail output_setup/func/SS: -0.042599 ns (at least 0), lookup_select2[3] to lookup_taken; 7 of 54 endpoints miss
   fail hold/func/SS: -0.003367 ns (at least 0), train_a2[8] to u_choice_unit.tag_index[6][8]$_DFFE_PP_/D; 2 of 10845 endpoints miss
   fail hold/func/FF: -0.002414 ns (at least 0), u_fusion_unit.lane[0].row[1].row_bits[95]$_DFFE_PP_/QN to u_fusion_even.u_macro/wd_in[95]; 1 of 10845 endpoints miss

=====================================  ==================  ==================
fusion, sign-off slack                 run 082             trial
=====================================  ==================  ==================
setup WNS at SS                        -69.5 ps (833)      -82.4 ps (889)
hold WNS at FF                         -11.5 ps (36)       -2.4 ps (1)
hold WNS at TT                         -5.7 ps (9)         passes
hold WNS at SS                         passes              -3.4 ps (2)
=====================================  ==================  ==================

The scan-input hold misses are gone at every corner; three endpoints
still miss hold by up to 3.4 ps, none of them a scan input, and setup is
12.9 ps worse.

The change is not kept in this session: on seg_bank it gains 0.3 points
and leaves hold unrepaired at global route, and on fusion it gains 0.8
points and removes the scan-input hold misses but costs 12.9 ps of setup
at sign-off. It is the first candidate for the hold class at fusion, once
the setup cost is understood. The class stays
open after three attempts (records 081, 084 and this one). What limits
it is the SRAM write-data hold in seg_bank and, untried, the
cross-gate scan steps in fusion.
