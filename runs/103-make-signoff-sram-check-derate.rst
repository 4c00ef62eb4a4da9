make signoff at commit 2812ae8: SRAM checks derated, partition hold met
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2812ae8
with an empty build folder, on a new machine, from 15:29 UTC on
2026-12-24, with no step done by hand. Against run 101 it adds three
things: the SRAM setup and hold checks carry the 10% typical-view derate
(``-cell_check`` beside ``-cell_delay`` in both partition SDCs and in flat
timing), seg_bank's ECO aims its hold repair at 12 ps in place of 5 ps,
and the bench has the windows and the ``workload_12`` run of record 102,
held by the locked goal ``bench_min_updates_per_cycle``. The RTL is that of
run 101. CI passed (13 of 13 steps, 766 s, beside this run) in a fresh
clone of commit 35c6671, which has the same RTL, flow and bench, with an
empty HOME.

Verdict lines (``build/signoff_results.txt``) at 21:05 UTC:

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF OPEN seg_bank (not signed off): 25 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record seg_bank
   SIGNOFF OPEN fusion (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record fusion
   PASS build havelock_bpu
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   PASS own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   PASS own ir-havelock_bpu
   PASS own checks-bad

The top's sign-off run ended unfinished in ``drc`` at 21:17 UTC, when all
runs on the machine were stopped, having passed every check before it. It was run
again on the same databases in the same clone, with the command of the
Makefile's sign-off rule (``signoff run --record
signoff/havelock_bpu.toml``, at 8 jobs in place of 4), from 21:31 to
22:17 UTC on 2026-12-24. Its verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2729 s
           note: the deck ran on 145 of the die's 722 windows; --seed draws others
           note: 104540 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 2 items passed, 0 s
           fail seg_bank: build/signoff_seg_bank/report.json says OPEN
           fail fusion: build/signoff_fusion/report.json says OPEN
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_min_updates_per_cycle: 0.096 (at least 0.5)
   SIGNOFF OPEN havelock_bpu (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top but ``levels`` and ``goals`` passes: setup +6.8 ps
at SS, hold +2.9 ps at FF, IR drop, LVS (traced to the pins), DRC on the
145 windows that the deck drew, and mutants with survivor 7 (all
modules), the inverted bit 4 of ``a2``'s reset value, which the
verification notes argue cannot be seen at the ports. ``goals`` fails on
``bench_min_updates_per_cycle`` (0.096 on ``loop_two``, record 102) and
``levels`` on the partitions' verdicts; both are in ``signoff/pending``.
``runs/signoff.csv`` holds the figures of this run at every level.

The SRAM checks
---------------

Before the change, OpenSTA on seg_bank's placement read ``library hold
time 50.00`` on the SRAM write data, since ``-cell_delay`` scales the
fakeram's arcs and not its checks. With the change, on this run's
placement and in sign-off:

.. code-block:: text

   0.0550    0.2448   library hold time
             0.0023   slack (MET)        u_table_unit.lane[0].row[1].row_bits[56] to u_t_even.u_macro

seg_bank's ECO put its hold repair at 12 ps because run 101's ECO left 13
write-data pins at -2.0 ps where its own estimate read +5.1 ps. Its own
estimate now read +12.0 ps after repair, and sign-off reads +2.3 ps, so
the estimate stays about 10 ps optimistic on these pins. fusion's hold
passes at +5.5 ps with the same derate and no change of its flow.

The levels
----------

=========================================  ==============  ==============  ==============
sign-off                                   seg_bank        fusion          havelock_bpu
=========================================  ==============  ==============  ==============
setup WNS at SS (ps), run 101              -10.0 (9)       -19.2 (10)      +21.4
setup WNS at SS (ps), run 103              -4.7 (4)        -34.2 (22)      +6.8
output setup at SS (ps), run 101           -22.1 (8)       +0.6            passes
output setup at SS (ps), run 103           -9.7 (6)        -10.1 (1)       passes
hold WNS at FF (ps), run 101, SRAM 50 ps   -2.0 (13)       +3.4            +5.2
hold WNS at FF (ps), run 103, SRAM 55 ps   +2.3            +5.5            +2.9
IR drop, worst rail, run 101               VSS 0.60032%    VDD 0.577%      VDD 1.53% (2.4%)
IR drop, worst rail, run 103               VSS 0.785%      VDD 0.575%      VDD 1.52% (2.4%)
open items                                 ir, slack       slack           goals, levels
verdict                                    OPEN            OPEN            OPEN
=========================================  ==============  ==============  ==============

Figures in brackets are the endpoints that miss. The sign-off lines:

.. code-block:: text

   seg_bank  fail output_setup/func/SS: -0.009677 ns, u_table_unit.lane[0].return_reader[1]$_DFF_P_/QN to train_seg_bits[1]; 6 of 66 endpoints miss
   seg_bank  fail setup/func/SS: -0.004743 ns, lookup_index[7] to u_table_unit.lane[0].trained[1]$_SDFF_PN0_/D; 4 of 6401 endpoints miss
   seg_bank  fail drop/VSS: 0.78476 % (at most 0.6), 4.94 mV at input8977 (128.412, 85.05)
   seg_bank  pass drop/VDD: 0.44683 % (at most 0.6), 2.82 mV at delaybuf_23_clk (128.142, 84.78)
   fusion    fail setup/func/SS: -0.034177 ns, lookup_set[2] to u_fusion_unit.pending[5]$_SDFF_PN0_/D; 22 of 10235 endpoints miss, by 0.3284 ns in all
   fusion    fail output_setup/func/SS: -0.010142 ns, lookup_select2[10] to lookup_taken; 1 of 54 endpoints miss
   fusion    pass drop/VDD: 0.57492 % (at most 0.6), 3.62 mV at macro_clock_buffer_0 (18.36, 137.7)

seg_bank's setup and output paths improved against run 101 with no change
of their flow but the ECO's hold margin; the differences lie within what a
new route gives. fusion's worst path moved from ``lookup_set[1]`` into a
lane register to ``lookup_set[2]`` into ``u_fusion_unit.pending[5]``, the
same cone, and its final stage read -34.3 ps against -22.4 ps in its ECO's
own estimate: the ECO's re-route began with 1,856 violations and ran
from 17:32 to 18:44. The cause of the loss was not read. Neither partition's slack was closed.

seg_bank's worst VSS drop is now at ``input8977``, the RVT port buffer of
``lookup_entry``, at (128.4, 85.1) um beside the clock buffers of run 101's
worst spot in the bank's north-east corner. The cause was not read.

Own checks
----------

.. code-block:: text

   PASS  seg_bank     utilization  56.26% at 6_final.odb, window 54.0 to 57.0%
   PASS  fusion       utilization  56.43% at 6_final.odb, window 54.0 to 57.0%
   PASS  die          skew_SS      register means top 404.4, u_fusion 407.5, u_seg_bank0 398.6, u_seg_bank1 396.2, u_seg_bank2 390.3, u_seg_bank3 400.0, spread 17.2 ps (at most 30), every register 368.5 to 432.4 ps
   PASS  die          skew_FF      register means top 260.6, u_fusion 271.3, u_seg_bank0 272.6, u_seg_bank1 266.8, u_seg_bank2 266.4, u_seg_bank3 270.3, spread 11.9 ps (at most 30), every register 249.5 to 293.9 ps
   FAIL  setup SS    WNS -41.0 ps, TNS -0.121 ns
   FAIL  hold FF     WNS -0.5 ps, TNS -0.002 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion 9.3, u_seg_bank0 -41.0, u_seg_bank1 21.8, u_seg_bank2 -30.3, u_seg_bank3 44.6
   FAIL  u_fusion     fetch_addr             input   680.0 ps, slack -35.6 ps at fetch_addr[3]
   FAIL  u_fusion     fetch_valid            input   783.3 ps, slack -6.4 ps at fetch_valid
   FAIL  u_seg_bank0  fetch_valid            input   783.3 ps, slack -65.4 ps at fetch_valid
   FAIL  u_seg_bank1  fetch_valid            input   783.3 ps, slack -18.3 ps at fetch_valid
   FAIL  u_seg_bank2  fetch_valid            input   783.3 ps, slack -55.3 ps at fetch_valid
   budgets havelock_bpu: 156 port groups passed, 5 failed
   PASS  VDD  worst 12.10 mV (1.92%) over 120 feed points
   PASS  VSS  worst 12.00 mV (1.90%) over 120 feed points

The flat setup miss starts at ``redirect_valid`` and ends at
``u_seg_bank0/u_row_buffer.lookup_valid``, the ``fetch_valid`` path of
record 100, which the budget misses also follow. The flat hold miss ends
at an SRAM of u_seg_bank0 (``u_nt_even``), whose partition run reads
+2.3 ps on the same class of pin: the flat check sees the SRAM hold of
55 ps too, and the bank's copy in the die has its own clock arrival.
Scan shift passed at every level: 1,455 and 1,454 flops on seg_bank's
chains, 2,373 on each of fusion's, and 12 chains of 17,481 at the top,
with the lengths and polarities that the integration notes now give.

``make handoff`` ran on this run's databases beside the top's sign-off run
and read back all 11 of its read-backs (30 views). Its picture is
``runs/103-handoff.png``; the final pictures are
``runs/103-seg_bank-final.png``, ``runs/103-fusion-final.png`` and
``runs/103-havelock_bpu-final.png``.


Weaknesses and what was not run
-------------------------------

* The update-rate goal fails on the bench (record 102); no RTL change was
  made for it.
* seg_bank's ECO estimate of hold on the SRAM write data reads about 10 ps
  more than sign-off; the 12 ps margin covers it on this run only.
* seg_bank's IR drop at a port buffer in its north-east corner was not
  analysed, and no fix was tried.
* fusion's ECO re-route made its setup worse than its own estimate; no
  trial of the ECO without setup repair was made on fusion.
* No second full run was made.
* The top's DRC deck ran on 145 of its 722 windows, which sign-off drew;
  the rest were not run.
