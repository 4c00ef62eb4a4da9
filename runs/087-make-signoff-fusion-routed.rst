make signoff at commit 7f6cb92: fusion routed clean
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
7f6cb92 (Release 1.0 and the router change of record 083) with an empty
build folder, from 20:12 to 22:44 UTC on 2026-12-22, on the 15-core machine, with
no step done by hand, through untouched, beside the trials of records 085 and 086 and a CI
run. Its ``--record`` rows were not committed, so ``runs/signoff.csv``
keeps run 082's, which the README cites.

Verdict lines (``build/signoff_results.txt``):

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF OPEN seg_bank (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record seg_bank
   SIGNOFF OPEN fusion (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record fusion

fusion's router ran twelve passes (15,740, 4,052, 3,387, 293, 71, 55,
55, 29, 29, 4, 4, 0 violations; 40 min 9 s) and fusion now passes
routing (6 of 6), lvs (7 of 7) and drc in a full run. Its other items
are those of record 083's trial to the digit: setup -71.4 ps
(``lookup_set[1]`` into ``u_row_buffer.fusion_hold[91]``, 853 of 10,843
endpoints), output setup -37.2 ps, hold -0.6 ps at SS (2 endpoints), -5.7
ps at TT and -11.5 ps at FF (scan inputs between table rows), clock slew
65.6 ps at TT at 10 pins, 4 slew pins at 334.1 ps. seg_bank is unchanged
from run 082.

The top and the own checks
--------------------------

With fusion's new views the top came out slightly different from run
082: its flow reads setup -25.8 ps and hold +5.4 ps at global route,
-17.4 ps and +3.2 ps at the final stage, and its router leaves 2
violations.

.. code-block:: text

   PASS build havelock_bpu
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   PASS own ir-havelock_bpu
   PASS own checks-bad

   FAIL  seg_bank     utilization  60.91% at 6_final.odb, window 54.0 to 57.0%
   FAIL  fusion       utilization  60.76% at 6_final.odb, window 54.0 to 57.0%
   register means spread 21.9 ps at SS and 13.6 ps at FF (pass, at most 30)
   FAIL  setup SS    WNS -39.7 ps, TNS -0.479 ns
   FAIL  hold FF     WNS -11.4 ps, TNS -0.121 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -9.9, u_seg_bank0 15.3, u_seg_bank1 44.4, u_seg_bank2 -1.6, u_seg_bank3 65.0
   budgets havelock_bpu: 150 port groups passed, 11 failed
   PASS  VDD  worst 15.10 mV (2.40%) over 120 feed points
   PASS  VSS  worst 15.00 mV (2.38%) over 120 feed points
   scan_shift: PASS 12 chains, 18265 scan flops, 2800 cycles

The 11 short budget groups are not the same as run 082's: u_seg_bank0
``train_choice`` -34.5, ``train_flush`` -27.6, ``train_tag`` -19.5,
``lookup_hist`` -13.3, ``fetch_valid`` -7.2, ``train_valid`` -6.8;
u_seg_bank2 ``train_taken`` -38.2, ``lookup_hist`` -24.3,
``train_choice`` -20.5, ``fetch_valid`` -15.6, ``train_flush`` -0.8 ps;
``u_fusion`` ``fetch_addr`` now meets its budget.

The top's verdict, the last line of the run, which ended at 22:44 UTC
with every step run and ``make``'s designed error:

.. code-block:: text

   SIGNOFF OPEN havelock_bpu (not signed off): 25 passed; open: routing, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record havelock_bpu

No level is signed off; every level's verdict is OPEN, with every failing
item under a pending row. The top's open items:

.. code-block:: text

   fail setup/func/SS: -0.017827 ns (at least 0), fetch_addr[36] to u_fetch_history.a2[4]$_DFF_P_/D; 1 of 2760 endpoints miss
   fail slew/func/SS: 11 pins over; worst _6208_/A 0.4258 ns (at most 0.32), _4751_/Y 0.4097 ns (at most 0.32)
   fail rules/Metal_Spacing/M3: 1: inst:u_seg_bank0 and scan_in[1] at 0.045 96.372 um
   fail rules/Metal_Spacing/M5: 1: VSS and pred_snapshot[2] at 198.948 182.790 um
