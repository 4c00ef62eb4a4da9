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
