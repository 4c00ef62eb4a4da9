fusion: column floorplan for routing, and pins that the top reaches straight
============================================================================

Run 066 left fusion with 1,149 router violations after five passes and the
top with 27, and two LVS shorts between partition port nets in the top.
This run changes fusion's floorplan and pins and the top's prediction pins.
Fusion was taken from the floorplan to global route on commit 159b6c2,
and its global route was run again after the fix of GRT-0228 below.
Neither level was routed in detail.

Fusion's detailed route of run 066, after its fifth pass, and two of the
top's violations (``build/*/logs/6_2_route.log``,
``build/havelock_bpu/reports/route_drc.rpt``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1149.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     68      0     38      0      3      0
   EOL                 21      0     52      0     18      0     20      0      1
   Metal Spacing       16      0     87      0      6      0     12      0      1
   Recheck              0      0      6      0      2      0      0      0      0
   Short               51     14    159      6     41      1     37      0      0
   eolKeepOut          87      0    188      0    115      0     96      0      3

   violation type: Lef58CutSpacingTable
      srcs: net:pred_snapshot[18] net:pred_taken[5]
      bbox = (193.8000, 182.9040) - (193.8240, 182.9280) on Layer V4
   violation type: Short
      srcs: inst:u_fusion net:pred_snapshot[8]
      bbox = (196.2680, 182.7830) - (196.3550, 182.7850) on Layer M4

Cause in fusion
---------------

Of the 1,149 violations, 890 lay at x 40 to 60 um and y under 20 um, and
most of them between y = 13 and 17 um. That is the north edge of the
per-set history block and the rows of the fusion unit's tag and row
registers just above it:

* The 512 histories were fixed twelve to a row in 43 solid rows (x 41.0 to
  57.2 um, y 0.54 to 12.2 um). Their next-state and set select logic had no
  room inside the block and was placed beside it and along its north edge.
  ``net12913``, a BUFx10 output that feeds the history logic, has 99
  loads, 50 of them at y 12 to 23 um, so most history outputs and selects
  crossed that edge.
* The fusion macros stood upright, with their 256 read data pins each at
  y 0.3 to 12.6 um on the column side. All 512 read data nets climbed the
  column to the fusion entries in the band at y 48 um and above.
* The 119 south pins were packed two M5 tracks (96 nm) apart in 33.3 to
  61.5 um, in clumps at 43.5 to 46 um and 57 to 58 um. The violations peak
  at x 42 to 44 and 54 to 56 um, above those clumps.

The global route had shown no overflow there (M3 at 60%, M5 at 31% over
the whole block), since the demand is local to a few gcells.

Cause in the top
----------------

Fusion's north edge lies 0.27 um (the core margin) below the die's north
edge. On the views of run 066 every one of the 44 ``pred_*`` pins of the
top lay exactly one M5 track (48 nm) east of the fusion pin that drives it,
so each prediction net stepped one track sideways inside the 0.27 um
margin, on M4 with a via at each end. The 44 steps side by side gave the
cut spacing misses, the M4 end-of-line misses and the shorts to the fusion
abstract. The LVS short between
``train_a2[1]`` and ``train_branch[6]`` joins two of fusion's south pins,
which were 96 nm apart (x 45.456 and 45.552 um in fusion).

Fix
---

* The fusion macros are flipped upside down (``u_fusion_even`` R180,
  ``u_fusion_odd`` MX) and move up 24 nm onto the M4 tracks. Their address,
  enable and clock pins now lie at the column foot beside the read index,
  and the read data pins at the head of the column under the fusion
  entries. The pin edges still face the column, and the outline is
  unchanged (99.792 x 136.08 um).
* The histories, tag and row registers are fixed in every other row of the
  column foot (y 0.54 to 28.6 um), and their logic takes the rows between.
* Fusion's pins are placed by the pin placer for their order, and the south
  and north pins are then placed again evenly along their edges: 119 south
  pins from 35.41 to 64.38 um (0.243 um apart, clear of the 2.16 um pin
  edge keep-outs of the macros), and 44 north pins from 18.88 to 80.91 um
  (1.41 um apart).
* The top places every ``pred_*`` pin on the M5 track of its fusion pin,
  found by query on the net, so that each prediction net is one straight M5
  wire across the margin. A pin off the top's M5 tracks stops the floorplan.

Results
-------

==============================================  ==============  ===============
fusion                                          Run 066         Run 071
==============================================  ==============  ===============
Setup WNS at SS, placed (ps)                    -51.8           -49.1
Setup TNS at SS, placed (ns)                    -11.40          -9.81
Hold WNS at FF, placed (ps)                     -6.0            -3.7
Placed cell area (um2)                          5,014.8         5,014.1
Routability congestion (placer)                 0.911           0.866
Setup WNS at SS, clock tree (ps)                -38.9           -59.0
Setup TNS at SS, clock tree (ns)                -16.62          -43.08
Fusion macro clock pins from mean, SS (ps)      +8.9 and +15.4  -16.9 and -16.6
Global route overflow                           0               0
Global route wire (um)                          400,422         366,105
M3 / M5 use at global route                     60.0% / 31.2%   56.2% / 23.9%
Setup WNS at SS, global route, unrepaired (ps)  -83.2           -112.8
Setup WNS at SS, global route, repaired (ps)    -74.6           -59.1
Setup TNS at SS, global route, repaired (ns)    -28.39          -21.83
Hold WNS at FF, global route (ps)               -11.9           -13.3
Cell area at global route (um2)                 5,502.9         5,485.7
Utilization at global route                     61.1%           60.9%
==============================================  ==============  ===============

.. image:: 071-fusion-floorplan.png

The picture is fusion placed, with the fusion unit (yellow), the select
(magenta), the row buffer (cyan) and the choice unit (green). The tag and
row registers stand at the head of the history block, at y 24 to 29 um,
and the macros' pin marks are now at their north corners.

Timing
------

The worst paths at the clock tree still start at ``rst_n`` (-59.0 ps into
the clock gate ``_59583_``), which the registered reset will replace.
Without them the tree stage reads -57.8 ps and -34.71 ns (a session that
sets a false path from ``rst_n``), against -38.9 ps and -16.62 ns for all
paths in run 066, so the rest got worse after the tree. The flipped
macros take their clock at the column foot, near the clock pin, and the
tree builder left their clock pins 16.6 and 16.9 ps ahead of the
registers' mean, where they had been 8.9 and 15.4 ps late. That takes 26
to 32 ps from every path into the fusion macro pins (``lookup_set[0]``
to ``u_fusion_even`` at -57.5 ps after the tree).

``lookup_taken`` (-42.5 ps in run 066) was not worked on here. Its path
enters at ``lookup_select2[23]`` on the east edge, crosses the band
westward for 57 um to the late select at x 40 um (55.3 ps in one BUFx3
stage), passes twelve gates, and leaves through an AND3x4 that drives
21.6 fF down 46 um of the column to the south pin.

Global route
------------

The first global route of the new placement had no overflow, and its setup
repair ended at -45.5 ps (TNS -24.01 ns), but the stage then stopped when
it routed the repaired nets again:

.. code-block:: text

   final |       6 |     977 |       77 |      0 |    86 |    +0.1% |  -45.504 |   -10115.0 |   -24011.3 |   1325 | _59583_/ENA
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (137, 97) usage=65534 limit=3300

This is the underflow that stopped the top in run 066. Fusion now repairs
on the first route's parasitics and routes again whole, like the top
(``grt_incremental`` in ``flow/fusion/routing.tcl``), and only the global
route stage was run again. It routed the repaired netlist without overflow
and reports -59.1 ps (TNS -21.83 ns), with ``lookup_set[0]`` to
``u_fusion_odd`` as the worst path. The fusion macro clock pins ended 18.6
and 19.3 ps ahead of the registers' mean.

What failed or was not checked
------------------------------

* Neither fusion nor the top was routed in detail, so the router
  violations of the column foot and of the ``pred_*`` nets are not
  measured, and the LVS shorts are not checked. Fusion's placement and
  global route took about twice as long as in run 066 on a machine shared
  by several runs, and the time ran out before the detailed route.
* The top was not run. Its new pin placement was checked only by loading
  the top's floorplan of run 066 with run 066's fusion views and placing
  the pins: all 44 ``pred_*`` pins land on their fusion pins' x, on the
  top's M5 tracks, 0.108 um above the fusion pins. The top must be judged
  on fusion's new views (``make final-fusion views-fusion``, then the top).
* Setup after the tree was worse than in run 066 (above), although the
  global route ended better after repair. The causes given are read from
  the paths and were not tried apart: the early clock of the
  flipped macros, and the fusion unit's row registers, which now stand at
  y 26 um, about 18 um above the macros' address pins.
* ``lookup_taken`` was not addressed, and its slack in this run was not
  read.
* The two changes in fusion (flipped macros and registers in every other
  row) and the pin spreading were run together, so their shares of the
  gain are not separated.
* Every timing figure rests on the typical-only fakeram models, derated by
  10%.
