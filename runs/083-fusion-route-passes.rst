fusion routing: band registers spread, and the router run to the end
=====================================================================

Two trials on the routing class at fusion (the floorplan item of the
closure work), in scratch build folders, on commit 7c408fb with one change
each. fusion's 71 router violations (73 sign-off markers, 17 LVS shorts)
lie at x 33 to 60 um and y 45 to 53 um in every run from 076 to 082: the
mouth of the column between the fusion macros, where their read data
leaves them.

Trial (a): band registers on every other row
--------------------------------------------

Cause under trial: the floorplan fixes 256 fusion-entry registers (16
columns, x 26.9 to about 48.5 um) and 114 select and choice registers (6
columns from x 51.1 um) packed solid from y 48.33 um, which puts them on
the violations' box. Change: ``fix_registers ... 2`` for these four
groups in ``flow/fusion/floorplan.tcl``, so that they take every other
row, as the column registers already do. From synthesis of the release
run (run 082) to global route, then detailed route:

=======================================  ==============  ==============
fusion                                   run 082         trial (a)
=======================================  ==============  ==============
Band registers end at y (um)             53.5            57.2
Global route overflow                    0               0
Setup WNS at SS, before repair (ps)      -75.4           -79.5
Setup WNS at SS, global route (ps)       -49.2           -59.0
Hold WNS at FF, global route (ps)        -11.3           +5.0
Router violations after its first pass   15,740          15,485
=======================================  ==============  ==============

The trial was stopped in the router's second pass, since trial (b) below
had found the cause of the violations that stay. Its routed count is not
known; it cost 10 ps of setup at global route.

Trial (b): the router run to the end
------------------------------------

Cause: ``flow/fusion/detail.tcl`` stopped the detailed router after its
fifth pass (``route_end_iteration 4``), set when a pass took 14 to 23
minutes; the count was still falling when it stopped. Change:
``route_end_iteration 30``. A copy of run 082's fusion from its global
route, then ``make -o build/fusion/6_1_grt.odb route-fusion``, the final
stage, the scan shift and a full ``signoff run`` without ``--record``:

.. code-block:: text

   router violations after each pass: 15740, 4052, 3387, 293, 71, 55, 29, 4, 0
   [INFO DRT-0267] cpu time = 03:56:44, elapsed time = 00:42:54   (beside other runs; 00:23:26 in run 082)
   scan_shift: PASS 2 chains, 5050 scan flops, 2842 cycles
   SIGNOFF FAIL fusion (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row fusion:routing: remove the row
   fail pending/*: nothing fails under the pending row fusion:lvs: remove the row
   PASS  drc          3 of 3 items passed, 879 s

=======================================  ======================  ======================
fusion, sign-off                         run 082                 trial (b)
=======================================  ======================  ======================
Router violations                        71                      0
Routing markers                          73                      0
LVS shorts                               17                      0
DRC                                      passes                  passes
Setup WNS at SS (ps)                     -69.5                   -71.4
Hold WNS at FF / TT / SS (ps)            -11.5 / -5.7 / met      -11.5 / -5.7 / -0.6
Clock slew at TT (ps)                    65.6                    65.6
Slew pins over 320 ps at SS              4                       4
=======================================  ======================  ======================

The routing and lvs items fail only because their pending rows are left
with nothing under them; routing and LVS themselves pass. Setup is 1.9 ps
worse, and two endpoints miss hold at SS by 0.6 ps (``train_branch[0]``
into ``tag_branch[24]``), both under the open slack row.

Kept: ``route_end_iteration 30`` in ``flow/fusion/detail.tcl``, and the
rows ``fusion:routing`` and ``fusion:lvs`` leave ``signoff/pending``, in
the commit after Release 1.0. A full ``make signoff`` has not yet run on
it. Trial (a) is not kept.
