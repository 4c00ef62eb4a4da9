havelock_bpu: first complete sign-off run
=========================================

A full ``signoff run -j 6 --record signoff/havelock_bpu.toml`` (signoff
1.6d) on the top's layout of run 062, in the build folder that holds the
partitions' final databases and their own sign-off reports (seg_bank run
045, fusion run 024). It ran every check in both modes, func and shift,
and took 70 minutes, 52 of them in drc. Its figures are the
``havelock_bpu`` rows of ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL havelock_bpu (not signed off): 21 passed; failed: drc, levels;
   open: macros, routing, ir, lvs, slack, electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

Passed: lock, design, placement, size, structure, equiv, parasitics,
corners, grid, crossings, bench, exceptions, clocks, constrained, rtl, sdc,
power (123.1 mW, each partition at the power of its own run), gatesim,
coverage, mutants (survivor 7 as in ``doc/verification.rst``) and goals.

Misses
------

Each one stands in ``signoff/pending`` with its figure.

.. code-block:: text

   slack       setup/func/SS -81.7 ps, scan_in[4] to u_seg_bank2/scan_in[0];
               12 of 2,758 endpoints miss; hold +1.3 ps
   electrical  20 pins over 320 ps of slew at SS (worst _6252_/A 420.7 ps);
               364 ports meet logic with no buffer
   routing     16 router-level violations: V4 and V5 cut spacing and M3 to M5
               shorts on the pred_* outputs at the north edge over fusion,
               one M3 spacing to VSS
   lvs         2 shorts: lookup_a2[1] to train_done[37], train_a2[1] to
               train_branch[6]
   macros      seg_bank's final LEF differs in its implant obstructions from
               the global-route LEF that the layout was made with
   ir          VSS 3.12 % (19.7 mV at macro_clock_buffer_2) against 2.4 %;
               VDD passes
   drc         11,752 of V6.S.1-2-3 in the grid's via arrays, and 6 M4.S.2,
               6 M6.S, 1 V4 and 5 V5 spacing markers, in 145 of 722 windows
   levels      seg_bank and fusion report SIGNOFF FAIL

Cause of the V6 misses
----------------------

The markers lie on the M7 straps over the top's own rows, where the stacks
from the M2 rails up to M7 take pdngen's default cut pitch. A measurement of
the V6 cuts of the grid (a one-off odb script over the special wires' via
boxes, not kept in the repository) gave a smallest spacing of 34 nm and
25,116 pairs under 45 nm on the grid of this layout, and 46 nm with no pair
under 45 nm once that connection takes ``-cut_pitch {0.078 0.078}``, as the
partition grid already did. ``flow/havelock_bpu/pdn.tcl`` has that pitch
from commit dbb4d1c; the top has not been built with it yet, so the
sign-off drc check has not seen it.

Not run
-------

* The layout is the one of run 062, placed and routed on views from the
  partitions' global-route databases, so this run says nothing yet about
  a top built on the final views.
