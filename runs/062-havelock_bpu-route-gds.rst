havelock_bpu: detailed route, fill and GDS on global-route views
================================================================

The partitions' detailed routes ran long, so the top's layout was built on
views written from their global-route databases (``6_1_grt.odb`` of this
session's partition runs), one corner a session in the way of
``flow/common/views.tcl``, with global-route estimates in place of the
SPEF. The top went through placement, its own clock tree script
(``flow/havelock_bpu/cts.tcl``), global route, eight passes of detailed
route, fill and the stream to GDS. seg_bank's final database was written
during the top's detailed route, so its views from ``6_final.odb`` and its
SPEF (the committed script) and its GDS were in place for the top's final
stage. Fusion's were not, so the top's final timing reads fusion's
global-route view, and fusion stands as an empty cell in the GDS.

Views and targets
-----------------

=========================================  ==============  ==============  ==============
View                                       seg_bank,       seg_bank,       fusion,
                                           global route    final           global route
=========================================  ==============  ==============  ==============
``clk`` capacitance at SS (fF)             21.3            25.5            24.6
Clock tree path SS, min to max (ps)        210.1 to 318.7  211.6 to 328.2  235.4 to 300.5
Clock tree path FF, min to max (ps)        134.2 to 227.0  139.5 to 224.6  150.6 to 196.4
=========================================  ==============  ==============  ==============

The final view's ``clk`` loads the root buffers at the pin and their wire,
and its arcs hold the partition's insertion (``lookup_select[9]`` takes
429.6 ps at SS at its smallest load). Its pins equal those of the
global-route view, so the top's layout stands for the final partition.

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
Setup TNS at SS (ns)             -0.61             -1.25             -0.39
Hold WNS at FF (ps)              +4.4              -0.3              +1.3
Insertion SS / FF (ps)           435.9 / 257.1     453.4 / 270.6     411.1 / 244.3
Register spread SS / FF (ps)     17.3 / 15.6       19.3 / 18.2       19.9 / 17.6
Partition pins from mean, SS     -263 to -298      -269 to -311      -248 to -306
Partition pins from mean, FF     -138 to -158      -145 to -167      -129 to -172
Overflow                         not run           0                 0
DRC (router, after 8 passes)     not run           not run           19
Top cells / area (um2)           7,503 / 900.9     7,527 / 903.4     7,527 / 903.4
===============================  ================  ================  ================

The final figures use seg_bank's final views and fusion's global-route
views. The final stage's cell count with fill is 40,636. The 19 router
violations (13 cut spacing, 5 shorts, 1 metal spacing) lie on ``pred_*``
nets at the north edge over fusion's output pins.

The worst setup paths run from the ports into the banks, against the
budgets of the open item on them: ``scan_in[4]`` and ``rst_n`` into
``u_seg_bank2`` (-79.0 and -77.1 ps), then ``redirect_valid`` and
``fetch_valid`` into the banks. The final report also lists max-slew misses
of up to 100.7 ps on top cells (``_6252_/A``, 420.7 ps against 320 ps).

Not run or still open
---------------------

* Fusion's final views and GDS were not there when the top's final stage
  ran. Fusion's clock tree path and arcs come from its global-route view.
* The top's layout rests on the global-route views. Detailed route stopped
  after eight passes with 19 violations, which stand in the DRC count.
* The sign-off timing checks on this layout (``--only timing``) failed
  slack (setup at SS -81.7 ps, ``scan_in[4]`` to ``u_seg_bank2``, 12 of
  2,758 endpoints; hold +1.3 ps) and electrical (slew on 20 pins at SS, and
  364 ports that meet logic with no buffer). Clocks, sdc, constrained,
  exceptions, corners and parasitics passed. No full sign-off run had
  finished when this was written.
* Every figure rests on the typical-only fakeram models.
