Release run at commit 7c408fb
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
7c408fb with an empty build folder, from 17:05 to 19:33 UTC on
2026-12-22, on the 15-core machine, with no step done by hand. It ran
through: every build step, the three ``signoff run`` verdicts, the own
checks and the ``--record`` rows came out, and ``make`` ended with its
designed error, since not every line is a pass. Its rows are in
``runs/signoff.csv``. Commit 7c408fb differs from cff1c4d (run 080) only
in ``signoff/pending``, and every figure below that run 080 also reached
is the same to the last digit.

Verdicts (``build/signoff_results.txt``):

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF OPEN seg_bank (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record seg_bank
   SIGNOFF OPEN fusion (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record fusion
   PASS build havelock_bpu
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   PASS own ir-havelock_bpu
   PASS own checks-bad
   SIGNOFF OPEN havelock_bpu (not signed off): 25 passed; open: routing, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record havelock_bpu

No level is signed off. For the first time every failing item of every
level stands under a pending row, so each verdict is OPEN and none is
FAIL. The top passes drc (145 of 722 windows, 2,219 s), lvs, goals (die
68,969.3 um2), crossings (the scan inputs' static crossing of commit
da77aa4), clocks, ir, power, equiv, gatesim, bench, coverage and mutants.

The top's open items
--------------------

.. code-block:: text

   fail setup/func/SS: -0.02509 ns (at least 0), fetch_addr[36] to u_fetch_history.a2[4]$_DFF_P_/D; 2 of 2760 endpoints miss, by 0.03952 ns in all
   fail slew/func/SS: 10 pins over; worst _6208_/A 0.4566 ns (at most 0.32), _6231_/B 0.4414 ns (at most 0.32)
   fail rules/Metal_Spacing/M3: 2: VSS and net2288 at 198.657 9.966 um, inst:u_seg_bank0 and scan_in[1] at 0.045 96.372 um
   fail rules/Metal_Spacing/M5: 1: VSS and pred_snapshot[2] at 198.948 182.790 um
   fail seg_bank: build/signoff_seg_bank/report.json says OPEN
   fail fusion: build/signoff_fusion/report.json says OPEN

Hold passes at every corner (+4.6 ps). The flow's final report gave setup
-27.0 ps and hold +4.6 ps, within 2 ps of sign-off.

The worst setup path and the two worst slew pins lie on one wire. In the
final database the path runs from ``fetch_addr[36]`` (north edge) through
``input1839`` (x 137.1, y 182.0 um) and two XNORs to ``place1669``, a
BUFx3 at (173.3, 180.9) um in the strip north of fusion, which drives a
45.8 fF wire to ``_6208_`` at (182.0, 37.5)
um in the top's region south of fusion, 143 um away. The flow's final
report reads 200.9 ps of slew at the buffer's output and 275.1 ps of
delay in ``_6208_``; sign-off reads 456.6 ps at ``_6208_/A``, the wire's
far end. ``_6231_`` (188.2, 43.7) and ``_6226_`` (183.3, 36.7) stand
beside it. Neither the repair at global route nor the final stage puts a
repeater on that wire; the top's ECO is off (record 077). The other slew
pins were not traced.

The partitions
--------------

The same items as in runs 076, 078 and 080, with the same figures:
seg_bank -21.6 ps at SS (``lookup_index[2]`` into
``u_row_buffer.written[15]``, 125 of 6,642 endpoints) and output setup
-0.3 ps at ``train_seg_bits[12]``; fusion 71 router violations (73
sign-off markers) at the mouth of its macro column, 17 LVS shorts from
them, setup -69.5 ps, hold -11.5 ps at FF and -5.7 ps at TT on scan
inputs between rows of its fusion unit, clock slew 65.6 ps at TT at 10
register pins, and 4 pins at up to 334.1 ps of slew.

Own checks
----------

The same lines as in record 080: utilization 60.91% (seg_bank) and
60.76% (fusion) against the window of 54 to 57%; register means spread
21.1 ps at SS and 17.8 ps at FF, within 30; SLVT 13.0% of the die's
134,460 cells; channels 7.58 to 9.67 um; flat timing SS -39.7 ps (TNS
-0.715 ns) inside ``u_fusion`` and FF hold -11.4 ps (TNS -0.122 ns),
crossings ``u_fusion`` -13.5, ``u_seg_bank0`` -7.9, ``u_seg_bank2`` -17.7
ps; budgets 150 of 161 groups met, 11 short; own IR VDD 15.10 mV (2.40%)
and VSS 15.00 mV (2.38%), both passing; scan shift through 12 chains of
18,265 flops in 2,800 cycles; the scan-proof of the final netlists; and
``checks-bad``, which saw each own check fail on its bad input.

Hand-off
--------

``make handoff`` ran in the same clone on the run's final databases after
the sign-off run. Its first try failed its own read-back:

.. code-block:: text

   readback gds seg_bank: 215 cells, 41 layers, 130.896 x 86.400 um, 45538 standard cell placements, fakeram_256x128 4
   FAIL  seg_bank: extent 130.896 x 86.400 um, expected 130.464 x 86.4

The expected size in ``flow/handoff.mk`` was that of the bank before its
lane floorplan (run 070), which made the bank 130.896 um wide. With the
expected size corrected (the one change to a non-document file in the
Release 1.0 commit; ``make signoff`` does not read that file) the target
ran again on the same databases and passed:

.. code-block:: text

   readback lef+lib seg_bank: 130.896 x 86.400 um, 130 signal pins, supplies VDD/VSS on M1/M2/M6, 12 obstruction shapes, SS/TT/FF models
   readback lef+lib fusion: 99.792 x 136.080 um, 391 signal pins, supplies VDD/VSS on M1/M2/M6, 12 obstruction shapes, SS/TT/FF models
   readback lef+lib havelock_bpu: 376.758 x 183.060 um, 523 signal pins, supplies VSS/VDD on M1/M2/M8/M9, 15 obstruction shapes, SS/TT/FF models
   readback top: havelock_bpu linked with 39535 instances, 1 fusion, 4 seg_bank
   readback netlist havelock_bpu: 39530 cells, 5 partition instances
   readback gds fusion: 228 cells, 43 layers, 99.792 x 136.080 um, 80120 standard cell placements, fakeram_256x64 2, fakeram7_64x256 2
   readback gds havelock_bpu: 274 cells, 51 layers, 376.758 x 183.060 um, 301802 standard cell placements, seg_bank 4, fusion 1, fakeram 20
   readback sdc havelock_bpu func: clk 1066.6 ps, 39535 instances, setup WNS -25.1 ps, hold WNS 32.9 ps at SS, 0 unconstrained endpoints
   budget_table: 161 port groups, 37 between partitions, in build/handoff/budgets.csv (budgets havelock_bpu: 150 port groups passed, 11 failed)
   handoff: 30 views in build/handoff, 11 read back

``runs/082-handoff.png`` is the assembled top GDS as the target draws it:
the banks' cells in blue, fusion's in green, the top's in yellow, the 20
SRAMs in purple.
