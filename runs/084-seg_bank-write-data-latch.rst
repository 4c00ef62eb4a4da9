seg_bank utilization: hold cells at the SRAM write data, and a write-data latch
===============================================================================

The second attempt on the utilization class. It reads what the hold
cells cost in the release run's databases (run 082, commit 7c408fb), and
tries one fix at their cause on seg_bank, in a scratch build folder, from
synthesis to global route. Nothing of the trial is committed to the flow
or the RTL.

Where the growth lies
---------------------

The hold cells were counted by instance in the databases (every
``hold*`` instance is an HB4xp67, 0.378 x 0.27 um, 0.102 um2), with an
OpenROAD script in the scratch folder:

============================  ==============  ==============
run 082                       seg_bank        fusion
============================  ==============  ==============
HB4xp67 at ``5_cts.odb``      1,654           2,387
HB4xp67 at ``6_1_grt.odb``    3,389           2,880
their area at global route    345.9 um2       293.9 um2
core less macros              5,472.5 um2     9,009.1 um2
points of utilization         6.3             3.3
utilization at global route   60.7%           60.8%
without the hold cells        54.4%           57.5%
============================  ==============  ==============

The tool's own count lines say much less (seg_bank: ``Inserted 19 hold
buffers`` at the tree and ``Inserted 1735 hold buffers`` at global route),
so the hold-buffer row of record 081, which took those lines, does not
count cells; its utilization figures, read from the reports, stand.

The failing hold endpoints of seg_bank, read on a copy of run 082's
``5_cts.odb`` at FF (``find_timing_paths -path_delay min``):

.. code-block:: text

   placement parasitics:      491 endpoints, all u_*.u_macro/wd_in, worst -54.6 ps
   global-route parasitics:   498 endpoints, 497 wd_in and 1 we_in, worst -61.4 ps, median -31.0 ps
   worst: u_table_unit.lane[0].row[0].row_bits[94]/QN -> u_t_even.u_macro/wd_in[94]

By what each hold cell's chain feeds in the final databases (a register's
scan input, other logic, or both, followed through chains of hold cells):

=================================  ==============  ==============
run 082, ``6_final.odb``           seg_bank        fusion
=================================  ==============  ==============
hold cells                         3,474           2,880
feeding logic only                 2,243           1,114
feeding scan inputs and logic      1,065           1,319
feeding scan inputs only           166             447
=================================  ==============  ==============

So the hold cells of seg_bank sit on the SRAMs' 512 write-data pins,
launched by the table's row registers through the write-data select. The
fakeram view asks 50 ps of hold at every corner, and the SRAM clock pins
stand about 30 ps after the registers' mean (``cts_hung_offsets``, run
070), so a pin needs up to 66 ps of delay (the tree's hold repair starts at
-66.0 ps), six to seven HB4xp67 a pin on average.
Without them seg_bank's cells would fill 54.4% at global route, inside the
specification's 56%.

Change under trial
------------------

A latch that is open while ``clk`` is low on each write-data bit in the
SRAM wrapper (``always_latch if (!clk) wdata_late = wdata``, 512
DLLx1), so that ``wd_in`` changes half a cycle after the rising edge and
meets the macro's hold without delay cells; the synthesis script lets
DLLx1 through for it. The function is the same at every rising edge. Two
runs: (a) the SRAM clock lead of the release, -30 ps; (b) -70 ps, to give
the write data back the latch's delay. Results (``reports/cts.txt``,
``reports/grt.txt``, the global-route logs):

================================  ==============  ==============  ==============
seg_bank                          run 082         trial (a)       trial (b)
================================  ==============  ==============  ==============
SRAM clock lead                   -30 ps          -30 ps          -70 ps
Outline (um)                      130.896 x 86.4  133.488 x 86.4  133.488 x 86.4
HB4xp67 at global route           3,389           1,006           991
Cell area at global route         3,320.3 um2     3,234.6 um2     3,233.1 um2
Utilization, own outline          60.7%           56.8%           56.8%
Utilization on run 082's outline  60.7%           59.1%           59.1%
Setup WNS at SS, global route     -14.3 ps        -55.0 ps        -37.2 ps
Setup TNS at SS, global route     -0.55 ns        -12.97 ns       -4.78 ns
Hold WNS at FF, global route      +2.7 ps         -5.5 ps         -6.4 ps
================================  ==============  ==============  ==============

Reading
-------

* The hold cells fall from 3,389 to about 1,000, but the 512 latches
  (112 um2 as DLLx1) take back most of what that saves: the cell area
  falls by 87 um2, 1.6 points on the release outline. The floorplan sizes
  the bank from its synthesized area, so the trial's outline came out 2.6
  um wider, which the fixed die has no room for; its 56.8% is not a like
  comparison.
* The write data is not an early path. A prediction write puts the
  written row on the write data, chosen by the index compare, so the
  data reaches the latch at 1,285 ps at SS from ``lookup_index[8]``, after
  the latch has opened, and the latch's D to Q (35.5 ps) lies on the
  level's worst path: setup at global route falls from -14.3 to -55.0 ps
  (trial a).
* With the SRAM clock pins aimed 70 ps after the registers (trial b) the
  tree placed them 23.5 to 42.7 ps short of the target, setup recovers to
  -37.2 ps, and the worst endpoint moves to the read side
  (``train_seg_bits[6]``, an output fed from the SRAM read data). Hold
  repair leaves -5.4 ps at ``u_t_even.u_macro/we_in`` and -11.3 ps at a
  latch's D at the tree.

The latch is not kept: it gains 1.6 points of utilization on the release
outline and costs 23 to 41 ps of setup on the level's critical path. It
would be an RTL change after freeze, and the bench, mutants and coverage
were not run on it. What limits the class: the SRAM write data has to
hold 50 ps after an SRAM clock that stands late for the index path, and
the same data is the latest path of the bank, so a delay at the pin costs
area and a delay in the path costs setup. Two causes stay untried: a
write-data register next to the macros clocked with them, which takes
the index compare out of the write-data path, and the bank outlines
inside the fixed die. fusion's hold cells (3.3 points) were not read by endpoint; more
than half of them feed scan inputs, alone or with logic, so the chain
order and the clock skew between neighbours in a chain are a cause there
that this record did not try.
