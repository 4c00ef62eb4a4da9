First make signoff from an empty build
======================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone
of commit e343130 with an empty build folder on a newly set-up machine
(15 cores), from 11:10 UTC. It rebuilt both partitions side by side, ran
their sign-off alongside the top's build, and stopped at the top: the
top's global-route stage ended with GRT-0228 in its setup repair. After
the fix of commit 3c7bcd9 the top was built again in the same folder by the
same make rules, with the partitions kept (``make -o
build/seg_bank/6_2_route.odb -o build/fusion/6_2_route.odb final-havelock_bpu
scan-havelock_bpu``), and the rest of the recipe (the top's ``signoff run -j
8 --record`` and the own checks) was run by hand with the recipe's own
commands, side by side. The fix changes nothing that the partitions run,
but it changes their global-route stamps, so a plain ``make signoff`` would
have routed them again.

.. image:: 066-havelock_bpu-make-signoff.png

Partitions
----------

Both partitions came out equal to their earlier runs, figure for figure:
seg_bank to run 045 (157 router violations, the same sign-off figures) and
fusion to run 024 (1,149 router violations). ``--record`` rewrote their
rows of ``runs/signoff.csv`` with the same values. Both verdicts are
SIGNOFF OPEN: 21 checks pass, and routing, drc, lvs, slack, clocks and
electrical stay open under their rows in ``signoff/pending``.

==============================  ======================  ======================
Stage ended (UTC)               seg_bank                fusion
==============================  ======================  ======================
Placement                       11:17                   11:24
Clock tree                      11:27                   11:42
Global route                    11:47                   12:10
Detailed route                  12:29                   13:20
Final, GDS and scan shift       12:32                   13:26
Sign-off run (-j 8)             18 minutes              22 minutes
==============================  ======================  ======================

The partitions' mutants checks passed their bars with survivors (seg_bank
9, 10, 20, 103 and 109; fusion 24, 26, 29, 93, 100 and 105). They are
answered in the verification notes, section Mutants, by the directed cases
of commits d9fc220 to 67da7cc, which came after this run.

Top
---

The first build of the top, on the partitions' final views, reached global
route in 18 minutes and stopped there:

.. code-block:: text

   repair_timing  0* ... -224.238  -47808.1  -3133.7  101  u_seg_bank2/scan_in[0]
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
                    (232, 81) usage=65535 limit=3300

The usage of 65535 is an underflow in OpenROAD's incremental global route
during ``repair_timing``. Run 062 had not met it on the global-route
views. From commit 3c7bcd9 the top repairs on the first route's parasitics
and then routes again whole (``grt_incremental`` in its settings), as the
ECO stage already did. The second build then ran through:

===============================  ================  ================  ================
havelock_bpu                     Clock tree        Global route      Final (extracted)
===============================  ================  ================  ================
Setup WNS at SS (ps)             -86.3             -178.3            -97.7
Setup TNS at SS (ns)             -1.18             -2.14             -0.98
Hold WNS at FF (ps)              +4.6              -2.4              -5.1
Insertion SS / FF (ps)           537.6 / 287.0     547.0 / 296.1     503.3 / 267.9
Register spread SS / FF (ps)     15.7 / 15.0       28.2 / 31.1       32.1 / 32.1
Partition pins from mean, SS     -273 to -313      -280 to -352      -272 to -309
Overflow                         not run           0                 0
DRC (router, after 9 passes)     not run           not run           27
Top cells                        7,540             7,578             40,646 (fill)
===============================  ================  ================  ================

The 27 router violations (19 cut spacing on V3 to V5, 4 end-of-line, 2
metal spacing, 2 shorts) lie on the ``pred_*`` nets at the north edge over
fusion, as in run 062, except one M3 end-of-line at the west edge. Setup
repair at global route stopped at -176.1 ps on ``u_seg_bank2/scan_in[0]``
and added 30 hold buffers. The scan shift through all twelve chains passed
(18,253 flops, 2,800 cycles).

The top's stages took 32 minutes from synthesis to the final database, and
the scan shift simulation another 20.

Top sign-off
------------

.. code-block:: text

   SIGNOFF FAIL havelock_bpu (not signed off): 21 passed; failed: macros;
   open: routing, ir, drc, lvs, slack, electrical, levels; not applicable:
   frozen, antenna, rebuilt, faults, record

   slack       setup/func/SS -96.9 ps, rst_n to u_seg_bank0/fetch_valid,
               21 of 2,758 endpoints; output setup -36.8 ps,
               u_seg_bank2/scan_out[1] to scan_out[5]; hold/FF -5.1 ps,
               u_update_queue.train_set[4] to walk_row[2]/SI, 4 endpoints
   electrical  20 pins over 320 ps of slew at SS (worst place1704/A
               443 ps); 322 ports meet logic with no buffer
   routing     27 violations, 26 of them on pred_* at the north edge
   lvs         2 shorts: net1849 to train_done[37], train_a2[1] to
               train_branch[6]
   ir          VSS 3.15 % (19.8 mV at macro_clock_buffer_2); VDD passes
   drc         8 M4.S.2, 6 M6.S, 7 V4 and 8 V5 spacing markers in 145 of
               722 windows; no V6 marker
   levels      seg_bank and fusion report SIGNOFF OPEN
   macros      nothing fails under the pending row havelock_bpu:macros

Own checks
----------

.. code-block:: text

   PASS own xcheck         2,424 cycles checked, 0 unknown outputs
   PASS own scan-cases
   FAIL own check-levels   utilization 60.63% and 61.08% (window 54 to 57%);
                           register means at SS: top 494.9, u_fusion 562.3,
                           u_seg_bank0 575.0, u_seg_bank1 530.7,
                           u_seg_bank2 607.8, u_seg_bank3 570.3 ps
                           (spread 112.9 ps, 119.3 ps at FF, at most 30)
   FAIL own flat-timing    setup SS WNS -217.7 ps (TNS -100.03 ns), scan_in[4]
                           into u_seg_bank2; hold FF -24.0 ps inside
                           u_seg_bank0; crossings u_fusion -213.5,
                           u_seg_bank0 -165.9, u_seg_bank1 -116.7,
                           u_seg_bank2 -217.7, u_seg_bank3 -78.5 ps
   FAIL own check-budgets  130 port groups passed, 31 failed (worst
                           u_seg_bank0 train_taken -153.9 ps)
   FAIL own ir-havelock_bpu VDD 2.24% (14.1 mV) passes, VSS 3.97% (25.0 mV,
                           at the top's cells) fails, at the requirements'
                           macro powers (partitions 163.5 mW)
   PASS own checks-bad     every own check failed on its bad input

The ``macros`` check passed its items and failed only because the pending
row written for run 062 (views from the global-route databases) no longer
had anything under it. With the row removed, ``signoff run --only
macros,levels`` on the same folder passes macros. The verdict line of
``xcheck`` was lost from ``build/signoff_results.txt`` by an edit of that
file during the run; its log shows the pass above. The drc check no longer
finds the V6 misses of run 062's grid, which now has the 78 nm cut pitch.

Not run
-------

* The make run itself was stopped in its own checks after the top's
  build failed, since each of them would have built the top again into the
  same error. Its partition results stand; the top and the own checks of
  this record come from the second build.
* No ECO stage ran (it is opt-in from commit e343130).
