make signoff at commit c4b89f2: the top open only on its partitions
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
c4b89f2 (the flow changes of records 088 and 089) with an empty build
folder, from 00:42 to 03:18 UTC on 2026-12-23, on the 15-core machine,
with no step done by hand, through untouched, beside the trial of record
090 and a CI run. Its ``--record`` rows are committed in
``runs/signoff.csv``.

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

``make`` ends with its designed error, since not every line is a pass.

The levels
----------

=========================================  ==========  ==========  ==============
run 091, sign-off                          seg_bank    fusion      havelock_bpu
=========================================  ==========  ==========  ==============
setup WNS at SS (ps)                       -21.6       -68.3       +5.3
output setup at SS (ps)                    -0.3        -23.4       passes
hold WNS, FF (ps)                          +3.5 (all)  -10.9       +4.8
hold WNS, TT (ps)                          +3.5 (all)  -6.6        +17.1
hold WNS, SS (ps)                          +3.5 (all)  +1.8        +32.8
hold endpoints missed (FF / TT)            0           30 / 9      0
clock slew at TT (ps)                      passes      48.3        passes
slew pins over 320 ps                      0           0           0
routing, lvs, drc                          pass        pass        pass
open items                                 slack       slack       levels
=========================================  ==========  ==========  ==============

Against run 087, fusion's clocks (65.6 ps at 10 pins) and electrical (4
pins at 334.1 ps) now pass, and the top's routing (2 markers), slack
(-17.8 ps) and electrical (11 pins) pass; the top's only open item is
``levels``, which reads the partitions' own OPEN verdicts. seg_bank is
run 087's to the digit (its flow did not change).

fusion's worst setup path is again an input path, ``lookup_set[1]`` into
``u_fusion_odd.u_macro/wd_in[57]`` (865 of 10,843 endpoints), and its
hold misses are scan steps between rows of its fusion unit
(``u_fusion_unit.lane[1].row[2].row_bits[184]`` to ``row[1]``'s scan
input). With the slew margin at 25 percent, fusion's global route read
-27.0 ps of setup and -6.6 ps of hold (record 089's trial at 10 percent:
-22.7 and -2.2 ps), and sign-off -68.3 ps and -10.9 ps (trial -66.8 and
-5.2 ps). Its router ran twelve passes to 0 violations (15,928, 4,003,
2,992, 426, 176, 114, 52, 34, 34, 1, 1, 0). The top's router ran
thirteen passes to 0 (1,420 ... 1, 0). The top's worst setup path is
``fetch_addr[15]`` into ``u_fetch_history.a2[1]`` at +5.3 ps.

The flow's own reports:

==================================  =============  =============  ==============
run 091                             seg_bank       fusion         havelock_bpu
==================================  =============  =============  ==============
setup / hold at global route (ps)   -14.3 / +2.7   -27.0 / -6.6   +0.5 / +5.8
setup / hold, final stage (ps)      -23.0 / +3.5   -69.7 / -10.9  +4.6 / +4.8
==================================  =============  =============  ==============

The own checks
--------------

.. code-block:: text

   FAIL  seg_bank     utilization  60.91% at 6_final.odb, window 54.0 to 57.0%
   FAIL  fusion       utilization  60.67% at 6_final.odb, window 54.0 to 57.0%
   PASS  die          skew_SS      register means top 382.5, u_fusion 399.9, u_seg_bank0 382.3, u_seg_bank1 378.6, u_seg_bank2 408.1, u_seg_bank3 391.1, spread 29.5 ps (at most 30), every register 363.0
   PASS  die          skew_FF      register means top 248.6, u_fusion 262.8, u_seg_bank0 256.1, u_seg_bank1 252.5, u_seg_bank2 273.1, u_seg_bank3 252.3, spread 24.5 ps (at most 30), every register 241.2
   FAIL  setup SS    WNS -41.7 ps, TNS -0.531 ns
   FAIL  hold FF     WNS -11.1 ps, TNS -0.146 ns
   PASS  crossings SS worst setup across each copy's ports in ps: u_fusion 14.8, u_seg_bank0 8.4, u_seg_bank1 43.5, u_seg_bank2 49.9, u_seg_bank3 55.6
   FAIL  u_seg_bank0  train_flush   input  380.0 ps, slack -9.4 ps at train_flush
   FAIL  u_seg_bank0  train_tag     input  380.0 ps, slack -2.6 ps at train_tag[2]
   FAIL  u_seg_bank2  train_taken   input  380.0 ps, slack -18.8 ps at train_taken[0]
   budgets havelock_bpu: 158 port groups passed, 3 failed
   PASS  VDD  worst 15.10 mV (2.40%) over 120 feed points
   PASS  VSS  worst 15.00 mV (2.38%) over 120 feed points
   scan_shift: PASS 12 chains, 18265 scan flops, 2800 cycles

Every crossing of the flat run now meets (u_fusion -9.9 ps in run 087);
the flat misses lie inside u_fusion. The register means spread 29.5 ps
at SS, 0.5 ps inside the limit (21.9 ps in run 087): fusion's mean moved
with its mended leaves and u_seg_bank2 sits 25.6 ps after the top. The
budget misses are 3 of 161 groups (11 in run 087), not the same three as
in record 088's trial.

Pictures: ``runs/091-havelock_bpu-final.png`` (the top's cells, routed)
and ``runs/091-fusion-final.png``.

Not run
-------

* ``make handoff`` on this run's databases; the hand-off views in the
  README are run 082's.
