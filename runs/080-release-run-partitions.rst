Release run at commit cff1c4d: the partitions' verdicts
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` runs in a fresh clone of commit
cff1c4d with an empty build folder, from 11:37 UTC on 2026-12-22, on the
15-core machine, with no step done by hand. CI passed on the same commit
beside it (13 of 13 steps, 17 minutes, empty HOME). When this record was
written (15:40 UTC) the partitions had built and signed, and the top's
build was running; the top's verdict, the own checks and the
``--record`` rows were not yet out. Verdict lines so far:

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF OPEN seg_bank (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record seg_bank
   SIGNOFF OPEN fusion (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record fusion

seg_bank's verdict is OPEN, not FAIL as in runs 076 and 078: with the
stale electrical row gone, its one failing item, slack, stands under its
pending row, and routing, DRC, LVS, clocks and electrical pass. fusion's
is OPEN as in run 078. Neither level is signed off.

The top and the own checks
--------------------------

By 16:40 UTC the top had built and the own checks had ended; the top's
``signoff run`` was in its DRC run. Verdict lines added by then:

.. code-block:: text

   PASS build havelock_bpu
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   PASS own ir-havelock_bpu

The top's own flow reports: setup -37.6 ps and hold +4.4 ps at global
route, setup -27.0 ps (TNS -0.04 ns) and hold +4.6 ps at the final stage.

Own check lines (``build/own_*.log``):

.. code-block:: text

   FAIL  seg_bank     utilization  60.91% at 6_final.odb, window 54.0 to 57.0%
   FAIL  fusion       utilization  60.76% at 6_final.odb, window 54.0 to 57.0%
   PASS  havelock_bpu channels     at most 10.0 um: u_fusion-u_seg_bank2 7.59, u_seg_bank0-u_fusion 7.58, u_seg_bank1-u_fusion 7.58, u_seg_bank1-u_seg_bank0 9.67, u_seg_bank3-u_seg_bank2 9.67
   PASS  die          slvt         13.0% of 134460 cells with every partition copy
   PASS  die          skew_SS      register means top 385.8, u_fusion 397.4, u_seg_bank0 379.5, u_seg_bank1 376.3, u_seg_bank2 376.4, u_seg_bank3 392.0, spread 21.1 ps (at most 30)
   PASS  die          skew_FF      register means top 249.2, u_fusion 261.1, u_seg_bank0 253.5, u_seg_bank1 250.4, u_seg_bank2 243.2, u_seg_bank3 252.1, spread 17.8 ps (at most 30)
   FAIL  setup SS    WNS -39.7 ps, TNS -0.715 ns
   FAIL  hold FF     WNS -11.4 ps, TNS -0.122 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -13.5, u_seg_bank0 -7.9, u_seg_bank1 47.7, u_seg_bank2 -17.7, u_seg_bank3 58.4
   budgets havelock_bpu: 150 port groups passed, 11 failed
   PASS  VDD  worst 15.10 mV (2.40%) over 120 feed points, top cells 6.50
   PASS  VSS  worst 15.00 mV (2.38%) over 120 feed points, top cells 6.49

The register means now pass at both corners (33.3 and 29.2 ps in run
078), and the own IR check passes on both rails with the first-row via
stacks of commit 822d322 (VDD 5.78% in run 078). check-levels fails on
utilization alone. The flat worst setup path lies inside ``u_fusion``
(``g_tag[4].g_bank[0].missing`` to ``u_fusion_unit.lane[0].trained[2]``).
The budget misses grew from 4 to 11 groups, most of them on
``u_seg_bank0`` and ``u_seg_bank2`` (``train_tag`` -48.7 ps,
``lookup_hist`` -39.3 ps, ``fetch_valid`` -30.3 ps, ``fetch_addr`` of
``u_fusion`` -31.4 ps); their cause was not looked for in this session.

The pending rows of commit cff1c4d for the register means (in
``check-levels``, which still fails on utilization) and for the top's IR
(removed) match these results; the rows for the budgets (4 groups) and
flat timing carry run 078's figures and need this run's. The top's
verdict, ``checks-bad`` and the ``--record`` rows were not out when this
record was written.
