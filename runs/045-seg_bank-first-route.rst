seg_bank: first pass to GDS
===========================

The bank's placement of run 018 (frozen RTL, ``scan_en`` buffered, SS WNS
-19.7 ps) was taken through the back-end stages of commit ffbeda9: clock
tree, global route with repair, detailed route, fill, extraction and GDS.

Global route
------------

Run 044 overflowed 4,807 times at the eastern macro pair, where every
east-west net of the bank crosses a macro and M6 is the only horizontal
layer left over it. A trial global route on run 044's tree with the M6
adjustment at 0.0 and M4 and M5 at 0.1 ended without overflow, so these
values went into ``flow/seg_bank/routing.tcl`` (M2 and M3 stay at 0.2).

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M4        167722    33575     20.02%          0
   M5        233576    45215     19.36%          0
   M6        268314    82780     30.85%          0
   Total    1011856   342942     33.89%          0

Detailed route
--------------

The first detailed route had no bound on its passes. Its violations fell
quickly and then stalled, mostly M6 shorts with some M4 spacing and V5 cut
spacing, at about five minutes a pass on eight threads:

.. code-block:: text

   pass        1       2      3      4    5    6    7    8    9
   violations  10,041  2,170  1,728  -    170  157  150  141  141

It was stopped in its tenth pass and routed again with
``route_end_iteration`` at 5 (``flow/seg_bank/detail.tcl``). The router
counts passes from 0, so that run made six passes and ended at 157
violations (10,041, 2,170, 1,728, 227, 170, 157), and the comment in that
file, which says five, is wrong. All 157 lie between x = 90 and 120 um,
over the eastern macro and its pin edge, where the global route had
overflowed before the adjustment:

.. code-block:: text

   Short M6 75, Metal Spacing M4 25, CutSpacingTable V5 16,
   EolKeepOut M6 15, SpacingEndOfLine M4 12, Metal Spacing M6 9

So the adjustment only moved run 044's overflow into the detailed route.
The cause is still the floorplan: the O column and the east strip share
their logic across the macro ``u_nt_odd``, with about 930 nets crossing it
on M6 alone (counted on run 044's global route).

Results
-------

=====================================  ==============  ==============  ===============
seg_bank                               Clock tree      Global route    Final
=====================================  ==============  ==============  ===============
Setup WNS at SS (ps)                   -46.6           -147.9          -180.4
Setup TNS at SS (ns)                   -18.47          -69.78          -99.96
Hold WNS at FF (ps)                    -31.3           -30.9           -25.3
Insertion SS / FF (ps)                 286.4 / 164.3   331.6 / 190.8   350.8 / 200.1
Register spread SS / FF (ps)           74.0 / 51.3     94.0 / 82.9     96.3 / 73.9
Hold buffers added                     191             22
Utilization                            58.5%           60.6%           91.6% (fill)
Cell area (um2)                        3,266.6         3,385.5         5,113.9 (fill)
Overflow / DRC violations                              0               157
=====================================  ==============  ==============  ===============

Setup after the tree is 27 ps worse than in run 044, whose placement left
``scan_en`` unbuffered. The global route's wires cost another 100 ps. The
worst paths run from ``lookup_index`` at the east edge to the address pins
of the western macros (``u_t_even``, ``u_nt_even``), whose clock the held
buffer takes from the root of the register tree. At global route these
pins are clocked about 50 ps ahead of the registers' mean at SS, and the
input budget counts from a late, gated register. Both are for the next pass,
together with the hold repair that stopped with misses at the SRAM inputs.

At the final database the four SRAM clock pins stand 31.3 to 43.4 ps ahead
of the registers' mean at SS and 17.5 to 28.6 ps at FF, inside the window of
53 ps (design review R8), and the bank holds 213 hold buffers.

The final column is extracted (``6_final.spef``) and counts the fill and
decap cells in its area. The GDS (``build/seg_bank/seg_bank.gds``) and the
views for the top (LEF, and Liberty at SS, FF and TT, each written in a
session of its own) come from this database.

Not run
-------

* No timing closure and no ECO. The figures above are the stages' own
  reports, and the sign-off run's figures are in ``runs/signoff.csv``.
