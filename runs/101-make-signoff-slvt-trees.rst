make signoff at commit fd5e636: register means met, seg_bank fails IR by 0.0003 points
======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit fd5e636
(record 100 on top of run 099: SLVT partition trees, seg_bank's 15 ps
setup margin at global route, the top's feeds sized and placed again after
repair, the saturation trace in the partitions' bench) with an empty build
folder, from 23:09 UTC on 2026-12-23 to 01:58 UTC on 2026-12-24, on the
15-core machine, with no step done by hand. Its ``--record`` rows are in
``runs/signoff.csv``. CI passed (13 of 13 steps, 540 s) in a fresh clone
of the same commit with an empty HOME.

Verdict lines (``build/signoff_results.txt``):

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF FAIL seg_bank (not signed off): 25 passed; failed: ir; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record seg_bank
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
   SIGNOFF OPEN havelock_bpu (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record havelock_bpu

The levels
----------

=========================================  ==============  ==============  ==============
sign-off                                   seg_bank        fusion          havelock_bpu
=========================================  ==============  ==============  ==============
setup WNS at SS (ps), run 099              -11.8 (13)      -44.5 (43)      +14.0
setup WNS at SS (ps), run 101              -10.0 (9)       -19.2 (10)      +21.4
output setup at SS (ps), run 099           -26.8 (8)       -3.7 (1)        passes
output setup at SS (ps), run 101           -22.1 (8)       +0.6            passes
hold WNS at FF (ps), run 099               -5.8 (8)        passes          +3.6
hold WNS at FF (ps), run 101               -2.0 (13)       +3.4            +5.2
IR drop, worst rail (limit 0.6%), run 101  VSS 0.60032%    VDD 0.577%      VDD 1.53% (2.4%)
utilization (check-levels, 54 to 57%)      56.09%          56.16%          not judged
routing, lvs, drc, electrical, clocks      pass            pass            pass
open items                                 slack; IR fail  slack           levels
=========================================  ==============  ==============  ==============

Figures in brackets are the endpoints that miss. The sign-off lines:

.. code-block:: text

   seg_bank  fail output_setup/func/SS: -0.022128 ns, field_select[0]$_DFFE_PP_/QN to train_seg_bits[1]; 8 of 66 endpoints miss
   seg_bank  fail setup/func/SS: -0.010045 ns, lookup_hist to u_row_buffer.lookup_select[5]$_DFFE_PP_/D; 9 of 6401 endpoints miss
   seg_bank  fail hold/func/FF: -0.002034 ns, u_table_unit.lane[1].row[0].row_bits[156]$_DFFE_PP_/QN to u_nt_odd.u_macro/wd_in[28]; 13 of 6403 endpoints miss
   seg_bank  fail drop/VSS: 0.60032 % (at most 0.6), 3.78 mV at delaybuf_24_clk (128.142, 85.05)
   seg_bank  pass drop/VDD: 0.58444 % (at most 0.6), 3.68 mV at delaybuf_24_clk (128.142, 84.78)
   fusion    fail setup/func/SS: -0.019187 ns, lookup_set[1] to u_fusion_unit.lane[1].trained[2]$_SDFF_PN0_/D; 10 of 10235 endpoints miss, by 0.1252 ns in all
   fusion    pass drop/VDD: 0.57714 % (at most 0.6), 3.64 mV at macro_clock_buffer_0 (18.36, 137.7)

havelock_bpu signs SIGNOFF OPEN on ``levels`` alone (the partitions'
verdicts), with +21.4 ps of setup (``fetch_valid`` into u_seg_bank2) and
+5.2 ps of hold at FF.

seg_bank and fusion repeat the trials of record 100 to the digit at their
final stages (seg_bank -21.8 ps setup and -2.0 ps hold, fusion's ECO from
-22.8 ps). fusion's ECO route needed no DRT-1231 retry.

seg_bank's IR drop
------------------

seg_bank signs SIGNOFF FAIL, not OPEN, on its VSS drop: 0.60032% against
0.6%, at ``delaybuf_24_clk``, one of the delay buffers that the tree builder
puts on the ungated branch, at (128.1, 85.1) um, in the bank's north-east
corner beside its clock pin. The same cell is the worst on VDD (0.584%),
and fusion's worst on both rails is also a clock buffer
(``macro_clock_buffer_0``, 0.577%). The SLVT tree is the change: its
buffers switch faster and draw more peak current than the LVT ones of run
099. The same check (``signoff run -j 2 --only ir``) on the rebuild of commit
883ed5d, whose seg_bank has the LVT tree, read VDD 0.417% and VSS 0.467%
at ``delaybuf_25_clk`` on the same spot, so the SLVT tree added 0.13 to
0.17 points there. No row for it was on the pending list, so the verdict is
FAIL. The row ``seg_bank:ir`` is added to ``signoff/pending`` after this
run. Not tried: the tree's root and delay buffers in LVT with SLVT leaves,
or the clock pin moved off the bank's corner.

Own checks
----------

.. code-block:: text

   PASS  seg_bank     utilization  56.09% at 6_final.odb, window 54.0 to 57.0%
   PASS  fusion       utilization  56.16% at 6_final.odb, window 54.0 to 57.0%
   PASS  die          skew_SS      register means top 387.2, u_fusion 404.3, u_seg_bank0 396.5, u_seg_bank1 398.9, u_seg_bank2 380.8, u_seg_bank3 385.0, spread 23.4 ps (at most 30), every register 355.1 to 432.5 ps
   PASS  die          skew_FF      register means top 250.4, u_fusion 271.3, u_seg_bank0 275.3, u_seg_bank1 267.7, u_seg_bank2 262.8, u_seg_bank3 259.4, spread 24.9 ps (at most 30), every register 237.4 to 308.3 ps
   FAIL  setup SS    WNS -25.6 ps, TNS -0.034 ns
   FAIL  hold FF     WNS -2.5 ps, TNS -0.075 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion 7.0, u_seg_bank0 10.4, u_seg_bank1 19.1, u_seg_bank2 -25.6, u_seg_bank3 29.3
   FAIL  u_fusion     fetch_addr             input   680.0 ps, slack -2.0 ps at fetch_addr[4]
   FAIL  u_seg_bank0  fetch_valid            input   783.3 ps, slack -29.9 ps at fetch_valid
   FAIL  u_seg_bank1  fetch_valid            input   783.3 ps, slack -31.4 ps at fetch_valid
   FAIL  u_seg_bank2  fetch_valid            input   783.3 ps, slack -50.9 ps at fetch_valid
   FAIL  u_seg_bank3  fetch_valid            input   783.3 ps, slack -8.1 ps at fetch_valid
   budgets havelock_bpu: 156 port groups passed, 5 failed
   PASS  VDD  worst 12.60 mV (2.00%) over 120 feed points
   PASS  VSS  worst 12.50 mV (1.98%) over 120 feed points

The register means pass at both corners (23.4 and 24.9 ps against 30;
51.8 and 40.8 ps in run 099). The flat setup miss is ``fetch_valid`` into
u_seg_bank2, and the five budget misses are the ``fetch_valid`` paths of
record 100 (``redirect_valid``'s load-slew tree and the crossing around
fusion) and one ``fetch_addr`` bit into fusion; they are not the register
means' doing. Scan shift passed at every level (2 chains of 2,909 flops in
seg_bank, 4,746 in fusion, 12 chains of 17,481 at the top).

``make handoff`` ran on this run's databases beside the top's sign-off run
and read back all 11 of its read-backs (30 views). Its picture is
``runs/101-handoff.png``; the final pictures are
``runs/101-seg_bank-final.png``, ``runs/101-fusion-final.png`` and
``runs/101-havelock_bpu-final.png``.

Weaknesses and what was not run
-------------------------------

* seg_bank's output paths from ``field_select`` to ``train_seg_bits`` lose
  about 20 ps from global route to sign-off; the cause lies in the probe
  mux of the training cycle (the owner's select field decoded into a
  16-to-1 pick of each slot's counter bit from the SRAM read data), which
  the flow can only size.
* The seg_bank hold misses (13 write-data pins, -2.0 ps) were not repaired
  by the ECO, whose own estimate read +5.1 ps.
* The partitions' IR drop is within 0.02 points of its limit at clock
  buffers on both partitions.
* No second full run was made.
