havelock_bpu: flat timing and levels check on the placed levels
===============================================================

No level has a clock tree or routing yet, so we tried the flat timing run
and the levels check on the placed databases of the main build: seg_bank
of commit 8237f07, the fusion database of 18:00 and the top of run 006.
The flat run takes each level's netlist and the placement estimate of its
parasitics, written to a scratch folder by ``scripts/flat_views.tcl``
(about 40 s for the three levels). ``sta`` then links the top with the
five partition copies, reads each bank copy's parasitics by
``read_spef -path``, and times the top's SDC at SS and FF with the
fakerams' typical view derated by 10%. It took 3 min 45 s.

.. image:: 052-havelock_bpu-flat-timing.png

Flat timing
-----------

.. code-block:: text

   flat havelock_bpu: seg_bank.v, fusion.v, havelock_bpu.v in build/checks/flat, clocks ideal
   PASS  parasitics  0 loaded nets without parasitics in 5 partition copies and the top,
         51 unloaded, 218 ideal clock nets left out
   FAIL  setup SS    WNS -227.1 ps, TNS -1126.129 ns
   PASS  hold FF     WNS 0.8 ps, TNS 0.000 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -76.6,
         u_seg_bank0 -102.7, u_seg_bank1 -76.1, u_seg_bank2 -114.3, u_seg_bank3 -71.9

The worst paths lie inside fusion, from the fusion unit's ``arrive``
registers and the segment store's ``missing`` flags into the buffer-row
states, as in fusion's own placement. Fusion's flow report gives -244.5 ps
for the same database, and we have not traced the 17.4 ps between the two.

Across the partition ports the worst paths run from ``rst_n`` to the bank
and fusion macro pins, which these databases still have, and from
``fetch_addr[5]`` into bank 1's late-select registers.

=================================================  ===========
SS setup (ps)                                      WNS
=================================================  ===========
seg_bank alone, its placement report               -143.5
fusion alone, its placement report                 -244.5
top on the partitions' views, run 006              -59.1
flat, whole die (inside fusion)                    -227.1
flat, across a bank's ports (u_seg_bank2)          -114.3
flat, across fusion's ports                        -76.6
=================================================  ===========

The 51 unloaded drivers are unused input bits of the top and the repair
buffers on the scan inputs, whose chains are not stitched. The placement
estimate gives the ideal clock nets no parasitics, so they are left out
while the clocks are ideal and counted once the trees exist. A top SPEF
without nets (``tests/cases/checks/flat_bad_top.spef``) fails on 5,939
nets.

Levels check
------------

.. code-block:: text

   PASS  seg_bank     utilization  55.16% at 4_place.odb, window 54.0 to 57.0%
   FAIL  fusion       utilization  53.10% at 4_place.odb, window 54.0 to 57.0%
   PASS  havelock_bpu channels     at most 10.0 um: ... u_seg_bank1-u_seg_bank0 9.67 ...
   PASS  die          slvt         0.0% of 131956 cells with every partition copy
   FAIL  seg_bank     insertion    no clock tree in 4_place.odb, clocks ideal
   FAIL  die          skew_SS      no clock tree at seg_bank, fusion, havelock_bpu, clocks ideal
   levels: 6 items passed, 0 open, 6 failed

Fusion is 2.9 points under its window, which is the final one. The
outline was sized with a 20% allowance for the tree, hold buffers and
repair, so the figure is expected to rise. The clock items fail because
there is nothing to measure yet.

Not covered
-----------

* Clock trees, extraction and hold repair. The levels measurement and the
  flat views were tried once on a seg_bank database with a clock tree, but
  the skew across levels and flat timing with propagated clocks need trees
  at every level, and the extraction branch of ``flat_views.tcl`` needs a
  routed database. The levels judgement was run on a set of figures with
  trees (``tests/cases/checks/levels_bad``), where it fails on SLVT,
  utilization and a 55 ps skew across levels.
* The seg_bank RTL of run 010 and fusion's current RTL are newer than
  these databases.
* Only the ``func`` mode was timed.
