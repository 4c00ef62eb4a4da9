fusion: first pass to GDS
=========================

Fusion's placement of run 023 (frozen RTL, ``scan_en`` buffered, SS WNS
-51.8 ps) was taken through the back-end stages of commit ffbeda9. The tree
stage now lets each held SRAM clock buffer climb the tree while that brings
its pin nearer the registers' mean, so the four SRAM pins end within
15.4 ps of it at SS (record 042 had them 24 to 37 ps late).

Clock tree
----------

Setup repair after the tree finished this time, on the frozen RTL: it took
SS WNS from -109.7 to -38.9 ps. Hold repair stopped early and added two
buffers, leaving 2,236 endpoints short by up to 27.3 ps at FF. The worst are
the fusion SRAMs' write data (``wd_in``), whose setup at SS is also short
(about -11 ps), so a buffer there would break setup.

.. code-block:: text

   insertion_ss_ps 327.0      register_spread_ss_ps 46.0
   insertion_ff_ps 182.1      register_spread_ff_ps 34.5
   macro u_choice_even.u_macro/clk SS -7.7, FF -2.9 ps from the mean
   macro u_fusion_even.u_macro/clk SS +15.4, FF +6.8 ps from the mean

Global route
------------

With the stock adjustment of 0.2 on every layer the global route left
1,383 overflows (M5 853, M3 242, M6 152, M4 88, M2 48), along the north edge
of the fusion macros and in the column between them, where M5 and M6 are
the only free layers. ``flow/fusion/routing.tcl`` gives M5 and M6 their
whole capacity and M2 and M3 0.15, and the route then ends clean (M3 at 60%,
M5 at 31%).

Detailed route
--------------

The first detailed route had no bound. Its passes took 23, 18 and 14
minutes for 20,033, 6,139 and 5,697 violations, with the machine shared, and
it was stopped in its fourth pass. It was routed again with
``route_end_iteration`` at 4 (``flow/fusion/detail.tcl``). The router counts
passes from 0, so the run made five passes (20,033, 6,139, 5,697, 1,870 and
1,149 violations), one more than that file's comment says.

The 1,149 violations left are mostly end-of-line keep-outs, shorts and
spacing on M2 to M5 (M3 EOL keep-out 188, M3 short 159, M4 EOL keep-out 115,
M5 EOL keep-out 96). 960 of them lie between x = 40 and 60 um and 949 below
y = 20 um, in the south end of the column between the fusion macros, where
the south ports, both macros' pin edges and their keep-outs meet. The
column's floorplan is the next fix there, not more passes.

Results
-------

=====================================  ==============  ==============  ===============
fusion                                 Clock tree      Global route    Final
=====================================  ==============  ==============  ===============
Setup WNS at SS (ps)                   -38.9           -74.6           -80.6
Setup TNS at SS (ns)                   -16.62          -28.39          -44.51
Hold WNS at FF (ps)                    -27.3           -11.9           -14.1
Insertion SS / FF (ps)                 327.0 / 182.1   348.1 / 197.2   357.6 / 200.4
Register spread SS / FF (ps)           46.0 / 34.5     47.0 / 36.8     53.9 / 42.4
Utilization                            60.5%           61.1%           97.4% (fill)
Cell area (um2)                        5,448.5         5,502.9         8,779.2 (fill)
Overflow / DRC violations                              0               1,149
=====================================  ==============  ==============  ===============

The final column is extracted and counts the fill and decap cells in its
area. The GDS and the top's views (LEF, Liberty at SS, FF and TT, each in a
session of its own) come from this database.

Not run
-------

* No timing closure. The worst setup paths run from ``lookup_set`` into the
  fusion SRAM address and write-data pins.
