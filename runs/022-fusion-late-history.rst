fusion: h1 applied at the end of the late select
================================================

In run 021 the worst path of fusion started at ``lookup_hist``, which
arrives at 190 ps, long before the bank selects. It picked the select bit of
every slot and bank together with the choice, so it had to reach the pick
gates next to the bank pins on both the west and the east edge. abc had
built its fan-out as a string of BUFx2, and placement laid that string
across the partition:

.. code-block:: text

   190.0 lookup_hist
   270.1 _54168_/A  (4.2, 49.4)    BUFx2
   398.3 _54176_/A  (1.2, 53.7)    BUFx2
   515.9 _54177_/A  (98.3, 53.5)   BUFx2, east edge
   576.4 _54419_/B  (98.0, 49.4)   pick with lookup_select
         -68.8 slack (VIOLATED)    at lookup_taken

The late select now works out the fusion counter select for both values of
``h1``, with the pick from the choice and the segment enable alone, and
``lookup_hist`` chooses between the two results at the end, in front of
``lookup_taken`` and the prediction registers. This doubles the 16:1
counter selects of the eight slots (32,750 to 33,413 mapped cells), and ``lookup_hist``
now loads only the last gates.

The read-index pins (``lookup_read``, ``lookup_entry``, ``lookup_a2``,
``lookup_set``, ``lookup_fold``) are held to 16 um of the south edge right
under the per-set histories. In run 021 ``lookup_set[2]`` sat at the east
end of the column and drove 20.9 fF from the pin (83.4 ps).

Results
-------

==========================================  ===============  ===============
Placed at SS (flow report)                  Run 021          This run
==========================================  ===============  ===============
Setup WNS (ps)                              -68.8            -50.6
Setup TNS (ns)                              -24.6            -11.4
Failing endpoints                           846              661
``lookup_taken`` (ps)                       -68.8            -25.3
``lookup_set`` to the fusion macros (ps)    -67.6            -49.0
Hold WNS at FF, ideal clock (ps)            -5.7             -6.0
Utilization                                 54.1%            54.4%
Cells placed                                36,188           36,525
Cell area (um2)                             4,871.4          4,901.2
Vt share R / L / SL                         62 / 32 / 6.6%   64 / 31 / 5.2%
Netlist repair in the floorplan, unplaced   +8.4 ps          +45.9 ps
Outline (um)                                99.792 x 136.08  99.792 x 136.08
==========================================  ===============  ===============

This meets the placed target of -53 ps at SS, with 2.4 ps to spare and not
the 20 ps or more that the clock tree and routing will want. The worst
endpoints left are:

.. code-block:: text

   -50.6  rst_n to u_choice_unit.lane[x].dirty and held (choice unit at the north corners)
   -49.0  lookup_set to u_fusion_odd.u_macro/wd_in (184 pins)
   -48.7  rst_n to train_done
   -43.7  lookup_set to u_fusion_unit.pending
   -41.8  segment store to the fusion unit's trained and dirty
   -39.9  train_findex to the fusion unit's match registers

What was not checked
--------------------

* Placements of near-identical netlists have differed by tens of ps in this
  round, so this result has little margin against that spread.
* Clock tree, hold repair and routing were not run, and the fusion views
  that the top reads are still those of run 020. SRAM delays come from the
  typical-only fakeram view with a 10% derate.
* The picture shows the choice unit (green), the fusion unit (yellow), the
  row buffer (magenta) and the prediction registers (cyan).
