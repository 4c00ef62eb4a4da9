havelock_bpu: detailed route, fill and GDS on global-route views
================================================================

The partitions' detailed routes ran long, so the top's layout was built on
views written from their global-route databases (``6_1_grt.odb`` of this
session's partition runs), one corner a session in the way of
``flow/common/views.tcl``, with global-route estimates in place of the
SPEF. The top went through placement, its own clock tree script
(``flow/havelock_bpu/cts.tcl``), global route, eight passes of detailed
route, fill and the stream to GDS. Once both partitions' final databases
existed, their views were written from ``6_final.odb`` and its SPEF with
the committed script, and the top's final stage and stream were run again
by their own commands on the same routed database. The top's layout
therefore rests on the global-route views, and its final timing, parasitics
and GDS on the partitions' final views and layouts.

Views and targets
-----------------

=====================================  ==============  ==============  ==============  ==============
View                                   seg_bank,       seg_bank,       fusion,         fusion,
                                       global route    final           global route    final
=====================================  ==============  ==============  ==============  ==============
``clk`` capacitance at SS (fF)         21.3            25.5            24.6            27.5
Clock tree path SS, min to max (ps)    210.1 to 318.7  211.6 to 328.2  235.4 to 300.5  234.7 to 307.8
Clock tree path FF, min to max (ps)    134.2 to 227.0  139.5 to 224.6  150.6 to 196.4  149.4 to 202.2
=====================================  ==============  ==============  ==============  ==============

A final view's ``clk`` loads the root buffers at the pin and their wire,
and its arcs hold the partition's insertion (seg_bank's ``lookup_select[9]``
takes 429.6 ps at SS at its smallest load). The final views' pins equal
those of the global-route views, but their implant-layer obstructions
differ, which sign-off's macro check reports against the top's database.

Cause and fix
-------------

* Detailed route stopped at once on ``rst_n`` (DRT-0255). The clock,
  reset and ``fetch_addr[5]`` pins placed by hand lay between M5 tracks and
  half outside the die (DRT-0421). They are now snapped to a track and
  placed inside.
* Global route then left 849 overflows, all on ``scan_en`` over fusion.
  The partitions of this session take ``scan_en`` at the upper banks' north
  edge, and no horizontal layer crosses a partition. The east banks now
  take it from a buffer at the foot of the east channel, and the overflow
  is gone.
* With a target for each corner, the partition pins land nearer their
  insertion than with one target (run 061). The far banks still end up to
  47 ps early at SS (``u_seg_bank2`` at global route), since the views'
  SS/FF ratio (1.46 for seg_bank) is below the top's own (1.68), which no
  single tap can match.

.. code-block:: text

   cts: pass 2, u_seg_bank2/clk within 44.9 ps of its target from clock_delay_11905, level 18 of 20
   Total          1558413        138229            8.87%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 19.
   stream: build/havelock_bpu/havelock_bpu.gds, 254 cells

.. image:: 062-havelock_bpu-route-gds.png

Results
-------

===============================  ================  ================  ================
havelock_bpu                     Clock tree        Global route      Final (extracted)
===============================  ================  ================  ================
Setup WNS at SS (ps)             -69.4             -205.3            -79.0
Setup TNS at SS (ns)             -0.61             -1.25             -0.40
Hold WNS at FF (ps)              +4.4              -0.3              +1.3
Insertion SS / FF (ps)           435.9 / 257.1     453.4 / 270.6     411.1 / 244.3
Register spread SS / FF (ps)     17.3 / 15.6       19.3 / 18.2       19.9 / 17.6
Partition pins from mean, SS     -263 to -298      -269 to -311      -248 to -306
Partition pins from mean, FF     -138 to -158      -145 to -167      -129 to -172
Overflow                         not run           0                 0
DRC (router, after 8 passes)     not run           not run           19
Top cells / area (um2)           7,503 / 900.9     7,527 / 903.4     7,527 / 903.4
===============================  ================  ================  ================

The final figures use both partitions' final views. With fusion's
global-route view in its place the final stage had given the same WNS and
hold and a TNS of -0.39 ns. The final stage's cell count with fill is
40,636, and the GDS holds both partitions' layouts (284 cells). The 19 router
violations (13 cut spacing, 5 shorts, 1 metal spacing) lie on ``pred_*``
nets at the north edge over fusion's output pins.

The worst setup paths run from the ports into the banks, against the
budgets of the open item on them: ``scan_in[4]`` and ``rst_n`` into
``u_seg_bank2`` (-79.0 and -77.1 ps), then ``redirect_valid`` and
``fetch_valid`` into the banks. The final report also lists max-slew misses
of up to 100.7 ps on top cells (``_6252_/A``, 420.7 ps against 320 ps).

Not run or still open
---------------------

* The top's layout rests on the global-route views. Detailed route stopped
  after eight passes with 19 violations, which stand in the DRC count.
* Sign-off checks on this layout before fusion's final views existed:
  ``--only timing`` failed slack (setup at SS -81.7 ps, ``scan_in[4]`` to
  ``u_seg_bank2``, 12 of 2,758 endpoints; hold +1.3 ps) and electrical
  (slew on 20 pins at SS, and 364 ports that meet logic with no buffer),
  and passed clocks, sdc, constrained, exceptions, corners and
  parasitics. ``--only`` placement to antenna failed routing (the 13 cut
  spacing and 5 short violations above and one M3 spacing at the VSS rail)
  and macros (the seg_bank LEF against the top's database), and passed
  placement and grid. Design, size, bench, crossings and goals passed,
  structure passed once the unread address bits were listed, and levels
  could not run without the partitions' own sign-off reports.
* The full sign-off run on the final GDS (started 06:40 UTC) had, by
  07:09, passed design, placement, size, structure, equiv, grid,
  crossings, bench, parasitics, corners, rtl, coverage, exceptions,
  constrained, gatesim, clocks and sdc. It had failed routing, electrical,
  slack and macros as above, and power and ir could not run, since the
  partitions' own sign-off reports were not in this build. Mutants, drc,
  lvs, levels, goals and faults were still running, so no verdict is
  recorded here.
* Every figure rests on the typical-only fakeram models.
