Sustained update rate outside the workload program
==================================================

The goal of one update accepted every two cycles was measured on one
program of the workload generator (seed 110, 0.509). This record restores
the check on other full-fetch programs and gives the attempts at the
cause, all made in the reference model (``model/havelock.py``) on commit
2812ae8. The model and the RTL agree cycle by cycle on every bench run,
so the model's figures stand for the design's.

The bench runs
--------------

``loop_one`` and ``loop_two`` now measure their loop phases (cycles 1,005
to 3,005, about 740 cycles after the walk ends), and ``workload_12`` runs
the generator's program with seed 12 under the workload's own set-up. The
locked limits hold the slowest run to 0.5 (``bench_min_updates_per_cycle``).
``signoff run --only lock,design,bench`` on the top, on the RTL:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 37 s
   FIGURE updates_per_cycle 0.096        (loop_two)
   FIGURE updates_per_cycle 0.216        (loop_one)
   FIGURE updates_per_cycle 0.339        (workload_12)
   "bench_min_updates_per_cycle": 0.096
   "bench_updates_per_cycle": 0.509      (workload)

The goal fails, and stands in ``signoff/pending``.

Set-up of the attempts
----------------------

Each program runs at depth 8 with a block fetched every cycle and an
update offered every cycle, the tables settle for 20,000 cycles after the
walk, and the window is the next 8,000 cycles. The programs are the
generator's with seeds 110, 6, 7, 11 and 12 (front-end seed 102 for 110,
the program's seed plus one for the others), the one-block loop of
``loop_one`` (``loop1``), and a 16-block loop in which 15 blocks share
bit 0 of ``a2`` (``loop16``). Displacements are counted over all units
and both interleaves, and each one takes the counters of one prediction
read away, so a figure near 1 or above a cycle means that most blocks
are predicted from incomplete rows.

.. list-table::
   :header-rows: 1

   * - Rules
     - 110
     - 6
     - 7
     - 11
     - 12
     - loop1
     - loop16
     - Displacements a cycle (110)
   * - As built
     - 0.509
     - 0.458
     - 0.409
     - 0.442
     - 0.339
     - 0.035
     - 0.038
     - 0.028
   * - A: interleave with H
     - 0.451
     - 0.437
     - 0.421
     - 0.470
     - 0.290
     - 0.416
     - 0.090
     - 0.021
   * - B: wait bound 4
     - 0.539
     - 0.464
     - 0.451
     - 0.457
     - 0.335
     - 0.200
     - 0.175
     - 0.301
   * - C: wait bound 0
     - 0.771
     - 0.721
     - 0.736
     - 0.821
     - 0.595
     - 0.471
     - 0.537
     - 3.558
   * - A and B
     - 0.524
     - 0.515
     - 0.506
     - 0.561
     - 0.458
     - 0.437
     - 0.292
     - 0.224
   * - A and C
     - 0.744
     - 0.701
     - 0.701
     - 0.793
     - 0.587
     - 0.499
     - 0.552
     - 3.263
   * - D: forward while training
     - 0.506
     - 0.469
     - 0.420
     - 0.546
     - 0.311
     - 0.037
     - 0.038
     - 0.027
   * - E: fusion never waits
     - 0.485
     - 0.424
     - 0.393
     - 0.371
     - 0.278
     - 0.035
     - 0.037
     - 0.033

Attempts
--------

**A, the interleave.** Every unit takes its interleave from bit 0 of
``a2``, so a loop whose blocks share it holds one interleave of every
table with its prediction reads. The attempt gives each bank's index bit
0 the parity of its own history segment, and fusion's the parity of
``psh``, so that the interleave follows the history. The one-block loop
rises from 0.035 to 0.416, but the units no longer free the same
interleave in a cycle, so an update waits for the slowest of six, and
the workload falls to 0.451 and seed 12 to 0.290.

**B and C, the starvation bound.** An update that waits takes the macro
after 16 cycles in a row. With a bound of 4 the loops reach 0.200 and
0.175. With 0, every waiting update takes the macro at once: seed 12
reaches 0.595 and the loops 0.471 and 0.537, but 2.5 to 4.6
displacements a cycle mean that nearly every block is predicted from
incomplete rows, which no longer meets the function. With A, a bound
of 4 gives 0.458 on seed 12 and 0.292 on ``loop16``, and a bound of 0
still leaves the one-block loop at 0.499.

**D and E, the update latency.** Seed 12 has no displacement worth
counting, so its limit lies elsewhere. An update of seed 12 spends 19.6
cycles on average from its send to its retirement (15.0 on seed 110):
the banks take their rows 5.8 to 7.6 cycles after the send, the last bank
trains at 10.6, fusion trains at 14.8 and the head retires at 19.6. A
queue of 8 entries sustains 0.5 only with at most 16 cycles from
acceptance to retirement. D lets an update
take a trained row over in a cycle in which the unit also trains, and E,
which is not a design but a bound, lets fusion train without the banks'
segment bits. Neither lifts seed 12 (0.311 and 0.278), so neither the
take-over rule nor fusion's wait for the banks is its limit.

Result
------

No change of the rules tried here meets 0.5 on every program with the
predictions intact. A mend needs both a shorter update path (about four
cycles less from send to retirement at depth 8) and interleaves that a loop
cannot hold, and each is a change of the architecture, with its own
review and layout, that this record does not make. The goal is listed as
a miss in ``signoff/pending`` (``havelock_bpu:goals``), and the README,
the plan, the design review and the verification notes give the slowest
run's figure.

Not run: no attempt was built in RTL; the figures of A to E are the
model's alone, measured by a script that is not part of the project.
