Levels and budget checks on the routed levels
=============================================

``make check-levels`` and ``make check-budgets`` on the final databases of
seg_bank run 045, fusion run 024 and the top of run 062, before the ECO
stage existed. Each check read ``6_final.odb`` of every level.

Levels
------

.. code-block:: text

   FAIL  seg_bank     utilization  60.63% at 6_final.odb, window 54.0 to 57.0%
   FAIL  fusion       utilization  61.08% at 6_final.odb, window 54.0 to 57.0%
   PASS  havelock_bpu channels     at most 10.0 um: 8.02 to 9.67
   PASS  die          slvt         15.5% of 135238 cells with every partition copy
   PASS  seg_bank     insertion    SS mean 303.1 ps (262.9 to 362.2), FF mean 189.0 ps
   PASS  fusion       insertion    SS mean 334.7 ps (318.6 to 363.2), FF mean 204.0 ps
   PASS  havelock_bpu insertion    SS mean 428.7 ps (421.4 to 439.0), FF mean 257.1 ps
   FAIL  die          skew_SS      register means top 428.7, u_fusion 512.5,
                                   u_seg_bank0 544.3, u_seg_bank1 480.2,
                                   u_seg_bank2 512.2, u_seg_bank3 477.9,
                                   spread 115.6 ps (at most 30)
   FAIL  die          skew_FF      spread 117.2 ps (at most 30)
   levels: 8 items passed, 0 open, 4 failed

* Utilization. The window is the plan's 56% at placement. Clock tree,
  repair and hold buffers took both partitions to about 61% of the free
  core area at the final stage (fill not counted).
* Skew across levels. The top's tree of run 062 was balanced on the
  global-route views, whose clock arcs were shorter than the final views'
  (run 062, section Views and targets), so the partitions' registers come
  50 to 115 ps after the top's at SS, and the bank copies differ from each
  other by up to 66 ps. A top built on the final views is the fix to judge
  first.
* The check measures a level's insertion with placement estimates
  (``estimate_parasitics -placement``), not with the level's SPEF, so
  its insertion figures (seg_bank 303.1 ps) are below the final stage's
  extracted ones (350.8 ps). This is a weakness of the check, listed in
  the README.

Budgets
-------

.. code-block:: text

   budgets havelock_bpu: 6_final.odb, clocks propagated
   budgets havelock_bpu: 135 port groups passed, 26 failed
   FAIL  u_fusion     fetch_addr     input   680.0 ps, slack -37.2 ps at fetch_addr[3]
   FAIL  u_fusion     lookup_taken   output  170.0 ps, slack -39.0 ps at lookup_taken
   FAIL  u_fusion     scan_out       output  733.3 ps, slack -152.5 ps at scan_out[1]
   FAIL  u_seg_bank2  train_select   input   380.0 ps, slack -120.0 ps at train_select[0]
   FAIL  u_seg_bank2  train_taken    input   380.0 ps, slack -105.2 ps at train_taken[2]
   FAIL  u_seg_bank2  scan_in        input   733.3 ps, slack -104.6 ps at scan_in[0]
   ... 20 more, all at the far banks (u_seg_bank2 and 3) or on scan ports

The far banks' training inputs and the scan ports carry most of the
misses; they follow the cross-level skew above, since a late partition
register eats the top's share of the budget.
