make signoff at commit 058d0f4: every level open, the partitions on slack alone
===============================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 058d0f4
(the RTL of record 092 and the flow of records 093 and 094) with an empty
build folder, from 08:33 to 10:17 UTC on 2026-12-23, on the 15-core
machine, with no step done by hand, through untouched. Its ``--record``
rows are committed in ``runs/signoff.csv``. A first start at commit f2a8d2b
was stopped after seg_bank's global route, when the trial of record 094's
last table showed the trimmed tree, and was not used.

Verdict lines (``build/signoff_results.txt``):

.. code-block:: text

   PASS build fusion
   PASS build seg_bank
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
setup WNS at SS (ps), run 091              -21.6           -68.3           +5.3
setup WNS at SS (ps), run 095              -19.9 (23)      -12.7 (25)      +14.6
output setup at SS (ps), run 095           -30.0 (8)       -18.1 (2)       +211.5
hold WNS at FF (ps), run 095               -9.1 (10)       -4.2 (2)        +2.3
hold WNS at TT and SS (ps), run 095        -0.1, +13.0     passes, -0.2    passes
clock slew at TT (ps)                      36.5            22.5            20.7
port-register skew at SS (ps, limit 53.3)  36.4            22.7            17.2
utilization (check-levels, 54 to 57%)      56.28%          58.75%          not judged
routing, lvs, drc, electrical, clocks      pass            pass            pass
open items                                 slack           slack           levels
=========================================  ==============  ==============  ==============

Figures in brackets are the endpoints that miss. The sign-off lines:

.. code-block:: text

   seg_bank  fail output_setup/func/SS: -0.029978 ns, field_select[0]$_DFFE_PP_/QN to train_seg_bits[1]; 8 of 66 endpoints miss
   seg_bank  fail setup/func/SS: -0.019887 ns, lookup_index[7] to u_t_even.u_macro/we_in; 23 of 6401 endpoints miss, by 0.1298 ns in all
   seg_bank  fail hold/func/FF: -0.009109 ns, fetch_valid to u_row_buffer.lookup_valid$_SDFFE_PN0P_/D; 10 of 6403 endpoints miss
   fusion    fail output_setup/func/SS: -0.018111 ns, train_idle$_SDFF_PN1_/QN to train_idle; 2 of 54 endpoints miss
   fusion    fail setup/func/SS: -0.012679 ns, lookup_set[1] to u_fusion_unit.lane[1].trained[2]$_SDFF_PN0_/D; 25 of 10235 endpoints miss, by 0.1029 ns in all
   fusion    fail hold/func/FF: -0.004219 ns, u_fusion_unit.lane[0].row[3].row_bits[204]$_DFFE_PP_/QN to u_fusion_even.u_macro/wd_in[204]; 2 of 10237 endpoints miss
   top       pass setup/func/SS: 0.014602 ns, redirect_valid to u_fetch_history.bank_fold[2]$_DFF_P_/D

fusion's setup miss fell from 865 endpoints by 22.6 ns in all to 25 by
0.10 ns, and its worst endpoint is no longer a write-data pin. Its
scan-input hold misses of run 091 are gone; two write-data pins miss by
up to 4.2 ps at FF. seg_bank's misses are the segment-lane outputs, the
index into one write enable and ``fetch_valid`` into
``u_row_buffer.lookup_valid``, an input with a minimum delay of 0 whose
register stands on a late leaf.

Global route against sign-off
-----------------------------

==========================================  ==============  ==============  ==============
setup WNS at SS (ps)                        seg_bank        fusion          havelock_bpu
==========================================  ==============  ==============  ==============
global route, run 091                       -14.3           -27.0           +0.5
sign-off, run 091                           -21.6           -68.3           +5.3
global route, run 095                       -4.2            -19.7           -43.9
sign-off, run 095 (worst of setup, output)  -30.0           -18.1           +14.6
==========================================  ==============  ==============  ==============

With the SDC read after the estimate and the fitted layer values (record
093) fusion's global route now reads within 1.6 ps of sign-off. seg_bank's
reads 25.8 ps light on its segment-lane outputs, whose worst path runs from
``field_select[0]`` through the trainer to the port, and the ECO (which
routes every net again) touched 30 nets and moved its worst path from
-33.1 to -29.9 ps. The top reads 58.5 ps heavy at global route, where its
repair works to a 20 ps margin (record 088).

Own checks
----------

.. code-block:: text

   PASS  seg_bank     utilization  56.28% at 6_final.odb, window 54.0 to 57.0%
   FAIL  fusion       utilization  58.75% at 6_final.odb, window 54.0 to 57.0%
   PASS  die          skew_SS      register means top 396.1, u_fusion 398.8, u_seg_bank0 398.8, u_seg_bank1 399.8, u_seg_bank2 401.5, u_seg_bank3 398.9, spread 5.5 ps (at most 30)
   PASS  die          skew_FF      ... spread 14.3 ps (at most 30)
   FAIL  setup SS    WNS -36.4 ps, TNS -0.083 ns
   FAIL  hold FF     WNS -6.2 ps, TNS -0.134 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -36.4, u_seg_bank0 6.8, u_seg_bank1 46.4, u_seg_bank2 4.9, u_seg_bank3 60.7
   budgets havelock_bpu: 150 port groups passed, 11 failed
   PASS  VDD  worst 12.40 mV (1.97%) over 120 feed points
   PASS  VSS  worst 12.20 mV (1.94%) over 120 feed points

The register means now spread 5.5 ps at SS (29.5 ps in run 091), and the
top's VDD drop is 1.97% (2.40% with 0.02 mV to spare in run 091). The
budget check fails 11 groups (3 in run 091): ``fetch_valid``,
``fetch_addr`` and ``lookup_entry`` into u_fusion by up to 38.0 ps,
``fetch_valid`` into the lower banks by up to 24.8 ps, and train inputs of
u_seg_bank0 and u_seg_bank2 by up to 32.4 ps. This run's top does not have
the corrected budget hold of record 096, which was found while it ran.
Flat crossings into u_fusion miss by 36.4 ps (every crossing met in run
091), on the same fetch and lookup inputs that the budget check names.

Scan shift passed at every level (2 chains of 2,909 flops in seg_bank,
4,746 in fusion, 12 chains of 17,481 at the top, 2,800 cycles). The
sign-off mutant draws left one survivor in seg_bank's "all" draw
(``bank_trainer``: a counter at 11 stepped toward taken, which wraps to
00) and two control survivors in each partition; the first is answered by
a new test after this run (verification note), the others are those of the
verification note's arguments.

``make handoff`` ran on this run's databases and stopped at its own
read-back of seg_bank's GDS: ``FAIL  seg_bank: extent 130.464 x 86.400 um,
expected 130.896 x 86.4``. The bank's outline is now 130.464 um wide and the
read-back's expected width in ``flow/handoff.mk`` was not updated, so the
hand-off views were not all read back.

What was not run: the flow's ECO on fusion and the top (off by default);
the corrected budget hold (record 096) and the saturation test, which came
after the run's commit.
