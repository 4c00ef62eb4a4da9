make signoff at commit d1eb178: utilization met, the top's register means apart
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit d1eb178
(the ECO of record 097, the outline of record 098 and the budget hold of
record 096 on top of run 095's RTL and flow) with an empty build folder,
from 16:44 to 19:54 UTC on 2026-12-23 (3 h 10 min, of which fusion's ECO took 56 min), on the 15-core machine, with no step done by
hand. Its ``--record`` rows are in ``runs/signoff.csv``. CI passed (13 of
13 steps, 488 s) in a fresh clone of the same commit with an empty HOME.

Verdict lines (``build/signoff_results.txt``):

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF OPEN seg_bank (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record seg_bank
   SIGNOFF OPEN fusion (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record fusion
   PASS build havelock_bpu
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   PASS own ir-havelock_bpu
   PASS own checks-bad
   SIGNOFF OPEN havelock_bpu (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record havelock_bpu

The levels
----------

=========================================  ==============  ==============  ==============
sign-off                                   seg_bank        fusion          havelock_bpu
=========================================  ==============  ==============  ==============
setup WNS at SS (ps), run 095              -19.9 (23)      -12.7 (25)      +14.6
setup WNS at SS (ps), run 099              -11.8 (13)      -44.5 (43)      +14.0
output setup at SS (ps), run 095           -30.0 (8)       -18.1 (2)       passes
output setup at SS (ps), run 099           -26.8 (8)       -3.7 (1)        passes
hold WNS at FF (ps), run 095               -9.1 (10)       -4.2 (2)        +2.3
hold WNS at FF (ps), run 099               -5.8 (8)        passes          +3.6
utilization (check-levels, 54 to 57%)      56.28%          56.05%          not judged
routing, lvs, drc, electrical, clocks      pass            pass            pass
open items                                 slack           slack           levels
=========================================  ==============  ==============  ==============

Figures in brackets are the endpoints that miss. The sign-off lines:

.. code-block:: text

   seg_bank  fail output_setup/func/SS: -0.026813 ns, field_select[0]$_DFFE_PP_/QN to train_seg_bits[1]; 8 of 66 endpoints miss
   seg_bank  fail setup/func/SS: -0.011802 ns, lookup_index[7] to u_table_unit.lane[0].owner[2]$_DFFE_PP_/D; 13 of 6401 endpoints miss
   seg_bank  fail hold/func/FF: -0.005758 ns, u_table_unit.lane[0].row[2].row_bits[28]$_DFFE_PP_/QN to u_t_even.u_macro/wd_in[28]; 8 of 6403 endpoints miss
   fusion    fail setup/func/SS: -0.044472 ns, lookup_set[1] to u_fusion_unit.lane[1].trained[2]$_SDFF_PN0_/D; 43 of 10235 endpoints miss, by 0.6409 ns in all
   fusion    fail output_setup/func/SS: -0.003713 ns, lookup_select2[16] to lookup_taken; 1 of 54 endpoints miss

seg_bank's results equal the third ECO trial of record 097 to the digit,
since its inputs did not change. fusion's utilization is now inside the
window and its hold is met, and ``train_idle`` (SDFHx4) no longer misses.
Its setup is 31.8 ps worse than in run 095, as the global route of record
098 predicted (-40.4 ps there, -44.3 ps in the final stage's report).

The ECO at every level
----------------------

==========  ==========================  ==========================  ==============
Level       stage's own figures         route tries (DRT-1231)      stage time
==========  ==========================  ==========================  ==============
seg_bank    -33.1 to -32.9 ps setup,    1                           12 min
            -9.1 to +4.0 ps hold
fusion      -42.6 to -44.3 ps setup,    3                           56 min
            -3.3 to +5.1 ps hold
havelock    -20.0 to -2.6 ps setup,     1                           10 min
_bpu        -1.2 to +5.4 ps hold
==========  ==========================  ==========================  ==============

fusion's route stopped twice on DRT-1231, on an SI pin and on an SE pin of
``u_fusion_unit`` rows, and each stop cost a whole detailed route of about
20 minutes. On fusion and on the top, setup repair in the ECO reported a
worse worst slack than it started from (fusion -42.6 to -55.1 ps, 164
threshold swaps; top -20.0 to -49.7 ps) on the estimate that it repairs
against, and the routed result came out at -44.3 and -2.6 ps. The repair
keeps no check that it made the worst path better.

Own checks
----------

.. code-block:: text

   PASS  seg_bank     utilization  56.28% at 6_final.odb, window 54.0 to 57.0%
   PASS  fusion       utilization  56.05% at 6_final.odb, window 54.0 to 57.0%
   PASS  havelock_bpu channels     at most 10.0 um: u_fusion-u_seg_bank2 7.97, u_seg_bank0-u_fusion 8.06, u_seg_bank1-u_fusion 8.06, u_seg_bank1-u_seg_bank0 9.67, u_seg_bank3-u_seg_bank2 9.67
   FAIL  die          skew_SS      register means top 383.1, u_fusion 396.5, u_seg_bank0 356.0, u_seg_bank1 375.9, u_seg_bank2 407.8, u_seg_bank3 402.0, spread 51.8 ps (at most 30)
   FAIL  die          skew_FF      register means top 247.6, u_fusion 254.5, u_seg_bank0 232.3, u_seg_bank1 242.8, u_seg_bank2 273.1, u_seg_bank3 267.4, spread 40.8 ps (at most 30)
   FAIL  setup SS    WNS -26.3 ps, TNS -0.048 ns
   FAIL  hold FF     WNS -6.3 ps, TNS -0.127 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -10.1, u_seg_bank0 -26.3, u_seg_bank1 28.6, u_seg_bank2 -1.2, u_seg_bank3 48.1
   budgets havelock_bpu: 156 port groups passed, 5 failed
   PASS  VDD  worst 12.50 mV (1.98%) over 120 feed points
   PASS  VSS  worst 12.40 mV (1.97%) over 120 feed points

Both partitions now meet the utilization window, and the die is 376.758 um
wide again with channels of 7.97 and 8.06 um. The register means of the
six level instances, within 5.5 ps at SS in run 095, now spread 51.8 ps:
u_seg_bank0 stands 27 ps before the top and u_seg_bank2 25 ps after it. At
the top's clock tree every partition pin was within 16 ps of its target,
and u_seg_bank0's pin hangs on a buffer 118 um from its leaf, so the pins
moved between the tree and the final stage, as run 079 had shown by up to
26 ps. The budget misses follow the early bank: ``fetch_valid`` into
u_seg_bank0 misses by 63.4 ps and into the other banks and fusion by 4.7
to 21.2 ps, and ``fetch_addr`` into u_fusion by 31.0 ps. The train groups
of record 096 all pass.

The final pictures are ``runs/099-seg_bank-final.png``,
``runs/099-fusion-final.png`` and ``runs/099-havelock_bpu-final.png``.

Scan shift passed at every level (2 chains of 2,909 flops in seg_bank,
4,746 in fusion, 12 chains of 17,481 at the top). The sign-off mutant draws
again left seg_bank's survivor 27 (``bank_trainer``, ``counter != 2'b11``
stuck at 1 in ``lane[1].u_trainer``), so the saturation trace added after
run 095 does not kill the drawn instance. It stays a listed miss. The
control survivors are those of run 095.

Weaknesses and what was not run
-------------------------------

* The ECO's own timing after its route disagrees with the final stage on
  seg_bank by up to 10 ps of hold (record 097).
* The taller fusion clocks its per-set histories and choice unit 13 to
  30 ps later (record 098), and nothing in the tree was changed for it.
* ``make handoff`` ran on this run's databases, beside the top's sign-off
  run, and read back all 11 of its read-backs (30 views). Its picture is
  ``runs/099-handoff.png``.
