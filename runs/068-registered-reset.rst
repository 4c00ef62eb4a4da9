Registered reset
================

In the sign-off of run 066 ``rst_n`` was the worst setup path of fusion
(-97.7 ps at SS, into the training registers, 1,678 of 10,843 endpoints)
and of the top (-96.9 ps to ``u_seg_bank0/fetch_valid``). Every register of
the die took the pin in the cycle in which it was sampled. With half the
period outside the pin and 200 ps of top wire, each partition kept about
300 ps to spread the reset over 3,000 to 5,000 flops, which the routed
partitions could not do.

The reset now passes two registers before it reaches any logic: six pin
registers at the top (one for each partition pin and one for the top's own
logic, kept apart through synthesis) and an entry register in each level,
from which that level's registers are reset. The block behaves exactly as
if ``rst_n`` arrived two cycles later, so the interface specification counts
every reset rule from *reset edges*, two edges after the pin. A partition's
``rst_n`` is now a registered crossing with 380 ps outside, where it had
733.3 ps. The specification change was reviewed before the RTL was changed,
and the eight faults of that review are rows RR1 to RR8 of "Havelock-BPU
design review".

Commits: d6a37d0 (specification), 5b44b15 and 2e7e59f (model, traces and
benches), ce137d7 (RTL, reset budgets of the partitions, the top's placement
script).

What was run
------------

Everything below ran on the RTL of ce137d7 and the traces of 2e7e59f.

.. code-block:: text

   signoff run -j 4 --only lock,design,bench,mutants,coverage signoff/havelock_bpu.toml --out build/so_top
   PASS  bench        13 of 13 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 549 s
           note: survivor 7 (all): rtl/fetch_history.sv:111: bit 4 of a constant inverted ...

   signoff run -j 4 --only lock,design,bench,mutants,coverage signoff/seg_bank.toml --out build/so_seg_bank
   PASS  mutants      2 of 2 items passed, 251 s
           note: survivor 103 (control): rtl/table_unit.sv:640: ... reading[3] stuck at 0 ...
           note: survivor 109 (control): rtl/table_unit.sv:183: ... cmd_valid stuck at 1 ...

   signoff run -j 4 --only lock,design,bench,mutants,coverage signoff/fusion.toml --out build/so_fusion
   PASS  mutants      2 of 2 items passed, 267 s
           note: survivor 93 (control): rtl/table_unit.sv:712: reset_n stuck at 1 as the condition of 'wait_count <= '0;' ...
           note: survivor 104 (control): rtl/table_unit.sv:712: reset_n stuck at 1 as the condition of 'wait_count <= '0;' ...

   scripts/xcheck.sh --test walk --out build/xcheck/rtl
   2426 cycles checked, 0 unknown outputs
   XCHECK PASS

   scripts/xcheck.sh --test walk --idle-x --out build/xcheck/idle_x
   2426 cycles checked, 0 unknown outputs
   XCHECK PASS

Every check passed at all three levels. The top's draw now holds two
mutants of the new registers, both caught by the walk run
(``reset_pin_n[1]`` stuck at 1 and ``reset_pin_n[5]`` inverted). The
survivors are those of the frozen RTL, argued unobservable in "Havelock-BPU
verification" (section Mutants), and the partitions' wait-counter pair now
names the entry register ``reset_n``.

Two stand-ins of the top, not kept, show that the bench sees a level that
leaves reset at another edge. With the top's own logic reset from its pin
register (one edge early), the reset, walk and mixed runs fail (first
mismatches in cycles 260, 259 and 7). With fusion reset from the top's
entry register (one edge late), they fail in cycles 7, 6 and 6.

``make ci`` then passed its 13 steps in 21 minutes on the working tree of
commit 618b8e1, whose uncommitted edits were to documents alone. It placed
seg_bank on the new RTL:

.. code-block:: text

   design seg_bank
   setup_wns_ss_ps -28.2
   setup_tns_ss_ps -1443.2
   hold_wns_ff_ps -4.4
   cell_area_um2 2949.4
   utilization_pct 52.5
   cells 21034

The worst placed path is the ``train_seg_bits`` output, not the reset. An
OpenSTA probe of that placement (SS, placement parasitics, ideal clock)
gives the bank's reset +551.1 ps from ``rst_n`` to the entry register and
+535.2 ps from the entry register to its worst endpoint
(``u_table_unit.arrive[1]``). The same probe on the placed bank of run 066,
with the constraints of that RTL, gives -0.2 ps from ``rst_n`` to
``wait_count[1]``.

Before and after
----------------

The "before" bench, mutant and coverage figures are those of the frozen RTL
in "Havelock-BPU verification" (traces of 67da7cc). Both synthesis columns
were run in this session with the same tools, on the RTL of 11da6f9 and of
ce137d7.

====================================  ======================  ======================
Item                                  RTL freeze (11da6f9)    Registered reset
====================================  ======================  ======================
Reset latency, pin to logic           0 edges                 2 edges
``rst_n`` outside a partition (ps)    733.3                   380
Worst bank reset path, placed (ps)    -0.2 (run 066)          +535.2
seg_bank placed WNS / TNS (ps)        -19.7 / -510.5 (066)    -28.2 / -1,443.2
Flops, seg_bank each                  3,028                   3,029
Flops, fusion                         5,049                   5,050
Flops, top's own                      1,092                   1,099
Flops, die                            18,253                  18,265
Mapped cells, die                     106,017                 105,736
Cell area, die (um2)                  15,718.5                15,746.4
Bench runs passing                    10 of 10                10 of 10
Trace cycles, all ten runs            92,067                  93,121
Workload predictions / updates        1.000 / 0.515           1.000 / 0.515
Top mutants, all / control            29 of 30 / 20 of 20     29 of 30 / 20 of 20
seg_bank mutants, all / control       30 of 30 / 18 of 20     30 of 30 / 18 of 20
fusion mutants, all / control         30 of 30 / 18 of 20     30 of 30 / 18 of 20
Top lines / branches covered          670 / 313, all          679 / 313, all
seg_bank lines / branches covered     not recorded            369 / 154, all
fusion lines / branches covered       not recorded            389 / 183, all
Four-state run, unknown outputs       0 of 2,424 cycles       0 of 2,426 cycles
====================================  ======================  ======================

What failed or was not checked
------------------------------

* Apart from CI's placement of seg_bank, no placement, clock tree or
  routing has run on the new RTL, so neither fusion's nor the top's setup
  figure has been measured. The top's placement script no longer plants
  root buffers on ``rst_n``, and the six pin registers are left to the
  timing-driven placer rather than fixed beside the pin. Neither has run.
* The top's take into ``u_seg_bank0/fetch_valid`` still waits for
  ``redirect_valid``. An OpenSTA probe of the routed and extracted top of
  run 066 (SS, the top's SDC, propagated clock) gives:

  .. code-block:: text

     u_seg_bank0/fetch_valid   from redirect_valid  -92.0   from rst_n  -99.8
     u_seg_bank1/fetch_valid   from redirect_valid  -42.6   from rst_n  -50.4
     u_seg_bank2/fetch_valid   from redirect_valid  -74.1   from rst_n  -81.9
     u_seg_bank3/fetch_valid   from redirect_valid  -36.9   from rst_n  -44.6
     u_fusion/fetch_redirect   from redirect_valid  +46.2   from rst_n  +72.2

  The sign-off itself reported -96.9 ps for ``rst_n``. The change therefore
  gains about 8 ps on that path of the top, which stays open (design review
  RR5). The probe script was not kept.
* The placed seg_bank is 8.5 ps worse at its worst path than in run 066,
  on an output path that the reset does not touch. The netlist maps
  differently (17,082 cells against 17,160), and this was not looked into
  further.
* Only the bank's chains were stitched (in CI's placement: 1,515 and
  1,514 flops, floorplan check passed). The fusion and top chain lengths in
  the plan come from the synthesized flop counts, and no scan shift
  simulation ran.
* ``fetch_valid`` and ``fetch_redirect`` keep input delays derived from the
  reset pin (783.3 and 733.3 ps, scaled in ``shift``), 3.3 ps more than
  ``redirect_valid`` needs. Those constraint lines were left as they were.
* Gate-level simulation and the other sign-off checks were not run.
