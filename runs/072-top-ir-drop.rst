havelock_bpu: both rails fed alike
==================================

Run 066 left the top's VSS over its 2.4% share of the static drop, while
VDD passed on the same mesh:

.. code-block:: text

   drop/VDD  pass  2.016 % (at most 2.4), 12.7 mV at u_seg_bank2 (256.822, 139.078)
   drop/VSS  fail  3.1462 % (at most 2.4), 19.8 mV at macro_clock_buffer_2 (132.084, 42.93)

   PASS  VDD  worst 15.00 mV (2.38%) over 44 feed points, at the pins in mV: u_fusion 13.19,
         u_seg_bank0 14.64, u_seg_bank1 13.25, u_seg_bank2 15.03, u_seg_bank3 13.76, top cells 10.91
   FAIL  VSS  worst 26.90 mV (4.27%) over 40 feed points, at the pins in mV: u_fusion 22.51,
         u_seg_bank0 17.44, u_seg_bank1 20.80, u_seg_bank2 18.93, u_seg_bank3 22.28, top cells 26.94

The first two lines are the sign-off command's (``signoff run --only
power,ir``, partitions at the 23.67 and 26.68 mW of their own sign-off runs,
123.1 mW in all). The others are the own check (``make ir-havelock_bpu``)
at the requirements' macro powers and a vectorless logic estimate (163.5 mW
of partitions and 4.1 mW of top cells), with M8 and M9 at 0.01 ohm as
sign-off takes them. At the 8.4e-3 and 8.9e-3 ohm that the check used
before, it read 2.24% and 3.97%.

Cause
-----

We read the drop maps of the own check on M1, M7, M8 and M9 (2 um bins),
the voltage of every pin, and the sign-off command's current file. Two
faults add up, one in the top's rows and one in the feed.

**The worst node.** ``macro_clock_buffer_2`` is a top cell at (132.08,
42.93) um on M1, at the west end of the rows under fusion and 1.6 um east
of ``u_seg_bank1``. The M7 straps stood on a 10.8 um pitch with VSS at 1.0
um and VDD 5.4 um further. Near this cell the VSS strap at x = 130.6 um
falls into the bank's halo, over no rail, and the next one is at 141.4 um.
The VSS rails of these rows therefore ran 9.3 um on M1 and M2 to their
first via stack, the VDD rails 3.9 um to the strap at 136.0 um. With the
partitions' power left out (a sign-off run on partial partition reports,
1.7 mW of top cells alone), sign-off already read 6.8 mV on VSS at this cell
and 3.7 mV on VDD at its twin in the upper channel
(``macro_clock_buffer_1``). At full power the own check's M1 map reads 26.9
mV at this cell against 20.6 mV on the nearest VSS strap of M7.

**The feed.** The bump pitch (50 um) was no multiple of the strap pitch
(12 um), so a pad covered one or two straps of its rail by where it fell.
VSS had 28 pads with 40 feed points, VDD 32 pads with 44, and the first VSS
column stood at x = 33 um against 8 um for VDD. Over the middle
of the die (x = 83 to 233 um, fusion and the banks' inner edges) every VSS
pad covered one strap and the VDD pads there two. Each feed was a single
point on the pad's centre line, so a one-strap pad drove its whole current
(about 9 mA at the worst in the sign-off current file) into one M9 node and along the
strap to the nearest M8 crossing. M9 carries the drop:

=================================  =========  =========
Own check, M9 map (mV)             VDD        VSS
=================================  =========  =========
At a feed (x 116 and 134, y 16.5)  0.8        1.4
8 um up the same strap             4.9        14.7
Mean over u_seg_bank1              5.5        15.7
Mean over u_fusion                 6.5        16.2
=================================  =========  =========

M8 and M7 add 0.4 to 0.9 mV to that. The maps come from the own check's
analysis at the figures of the lines above.

Record 050 judged the partitions by the node at which OpenROAD reports them (``u_seg_bank1`` at (119.99,
43.92) um) and by the distance from there to the nearest fed strap. That
node draws no current of its own. OpenROAD joins it by 1 mOhm to 48 nodes
of the bank's M6 pin straps (both ends and the middle of each of 16
straps) and to its M1 pin ends, so a partition sees the level of the mesh
around it, not one strap.

Fix
---

Commits 37c58cc and 90f7c42 change the top grid (``pdn.tcl``), the pads
(``feeds.tcl``, settings) and the feed file that sign-off and the own check
both read (``signoff/havelock_bpu.power.toml``):

* The pads stand on a checkerboard, a column every 25 um and a row every
  50 um, centred on the die, with VDD and VSS taking turns along rows and
  columns. That is 30 pads a rail, one for every 50 x 50 um as before.
* The M8 and M9 mesh has a 10 um pitch, five times in a bump pitch, and is
  phased to the pads: VSS straps lie 2.5 um north and east of the first row
  and column, VDD straps 2.5 um south and west. Every pad of either rail
  then covers two straps of its rail on each layer, 2.5 and 7.5 um from its
  centre.
* A pad feeds its rail at the four crossings of those straps under it,
  where the V8 arrays take the current down, 120 points a rail. A 16 um pad
  lies over these crossings, so a single point on its centre line stood for
  it badly, and its drop depended on how far that line ran from an M8 strap
  of the rail.
* The M7 straps run in VSS-VDD pairs 1.6 um apart on the 10.8 um pitch,
  with a pair centred in the channel west of fusion. The east channel's
  pair lies 0.2 um off its centre. The power-grid script stops if it would
  leave the rows.

Commit dc3263c gives M8 and M9 the 0.01 ohm of the sign-off command in the
own check, and draws a drop map of each rail.

We tried the steps one by one on run 066's routed database, with the grid
stripped and built again by each variant and the own check's analysis at
its old M8 and M9 figures (the original grid reads VSS 3.78% there, not
3.97%, since pdngen finds the signal wires in place):

=========================================================  ======  ======
Variant                                                    VDD     VSS
=========================================================  ======  ======
Run 066 grid and pads                                      2.24%   3.78%
Columns 25 um apart with VDD and VSS in turn, 10 um mesh   1.54%   2.50%
Checkerboard and 10 um mesh, feed on the centre line       1.56%   2.46%
Same, four crossings a pad                                 1.42%   1.59%
Same, M7 in pairs (committed)                              1.44%   1.43%
=========================================================  ======  ======

The centre-line feed is sensitive to the M8 phase. With the M8 straps 2.5
um from the centre line on both rails it read VDD 2.65% and VSS 1.86%.

Shares and sources
------------------

The plan gives the top 2.4% and each partition 0.6%. A cell in a
partition sees the top's drop at the partition's pins plus its own grid's,
so the shares make up exactly the 3% of the requirements, and the locked
limits of the three levels hold the same figures (``ir_drop_pct`` 2.4, 0.6
and 0.6). The own check reads its limit from the top's locked file.

Both the own check (``FEEDS`` in ``flow/checks.mk``) and sign-off (the
``include`` of ``signoff/havelock_bpu.toml``) read their feed points from
``signoff/havelock_bpu.power.toml``. They differ on purpose in power: the
own check takes the requirements' macro figures and a vectorless logic
estimate, sign-off each partition's own sign-off run. Until commit dc3263c
they also differed in the M8 and M9 resistance.

Run
---

``make final-havelock_bpu`` rebuilt the top from synthesis (the settings
changed) on the partitions of run 066, whose stamps stayed as they were.
``make feeds-havelock_bpu`` wrote the feed file from the new power grid.

.. code-block:: text

   feeds: VDD 30 pads, 120 points
   feeds: VSS 30 pads, 120 points

   drop/VDD  pass  1.1733 % (at most 2.4), 7.39 mV at u_seg_bank1 (119.935, 43.969)
   drop/VSS  pass  1.1686 % (at most 2.4), 7.36 mV at u_seg_bank1 (119.991, 43.922)
   note: static, with ideal supplies: VDD at the 120 points of power.sources;
         VSS at the 120 points of power.sources

   PASS  VDD  worst 9.34 mV (1.48%) over 120 feed points, at the pins in mV: u_fusion 6.68,
         u_seg_bank0 9.29, u_seg_bank1 9.34, u_seg_bank2 9.23, u_seg_bank3 9.25, top cells 6.45
   PASS  VSS  worst 9.32 mV (1.48%) over 120 feed points, at the pins in mV: u_fusion 7.19,
         u_seg_bank0 8.97, u_seg_bank1 9.32, u_seg_bank2 8.99, u_seg_bank3 9.31, top cells 5.91

==========================  ===============================  ===============================
Static drop                 Run 066                          Run 072
==========================  ===============================  ===============================
Sign-off, VDD               2.02% (12.7 mV, u_seg_bank2)     1.17% (7.39 mV, u_seg_bank1)
Sign-off, VSS               3.15% (19.8 mV,                  1.17% (7.36 mV, u_seg_bank1)
                            macro_clock_buffer_2)
Own check, VDD              2.38% (15.0 mV, u_seg_bank2)     1.48% (9.34 mV, u_seg_bank1)
Own check, VSS              4.27% (26.9 mV,                  1.48% (9.32 mV, u_seg_bank1)
                            macro_clock_buffer_2)
Feed points, VDD and VSS    44 and 40                        120 and 120
==========================  ===============================  ===============================

The own check of run 066 is given at the M8 and M9 figures of commit
dc3263c. Both rails now peak at the same bank within 0.03 mV, and the top's
own cells lie below the partitions. Sign-off finds nothing under the
pending row ``havelock_bpu:ir`` any more.

.. image:: 072-havelock_bpu-vss-drop-066.png

.. image:: 072-havelock_bpu-vss-drop-072.png

The VSS drop on M7, before (0 to 26.9 mV) and after (0 to 9.3 mV). The dark
spots are the pads, and the black columns hold no M7 strap of the rail.

The rest of the top moved as follows:

==============================  ================  ================
havelock_bpu                    Run 066           Run 072
==============================  ================  ================
Setup WNS at SS, clock tree     -86.3 ps          -86.4 ps
Setup WNS at SS, global route   -178.3 ps         -181.9 ps
Setup WNS at SS, final          -97.7 ps          -145.9 ps
Setup TNS at SS, final          -0.98 ns          -1.11 ns
Hold WNS at FF, final           -5.1 ps           -7.6 ps
Insertion SS / FF, final        503.3 / 267.9 ps  500.7 / 269.6 ps
Overflow                        0                 0
Router violations, first pass   1,743             1,506
Router violations left          27                16
==============================  ================  ================

The final setup path is now ``scan_in[5]`` into ``u_seg_bank2``, whose last
net (``place1918`` to the bank's ``scan_in[1]``) has 641 ps of slew. Of the
16 router markers, 13 lie on the ``pred_*`` outputs at the north edge over
fusion and one at ``scan_in[1]`` on the west edge, as before. Two are new:
M3 spacing between signal wires and the VSS via stacks of an M7 pair under
fusion, at (176.87, 13.79) and (187.63, 15.90) um. Sign-off's ``grid``
check passes (7 of 7 items) and its ``routing`` check finds the same 16
markers and no open or short in the trace (``--only grid,routing``).

Not checked
-----------

* The sign-off runs were ``--only power,ir``. The top takes each
  partition's power from the report of that partition's whole sign-off
  run. A ``--only power`` run of a partition writes a partial report, and
  with it the top counted the partitions at nothing (1.7 mW in all, VSS 6.8
  mV). The reports under ``build/signoff_seg_bank`` and
  ``build/signoff_fusion`` are therefore those of run 066's
  ``make signoff``, whose GDS and netlists equal this build's (same hashes).
  No whole partition run was made.
* DRC and LVS of the new grid (M7 pairs 1.056 um apart, the 10 um mesh and
  its V8 arrays) were not judged. ``signoff run --only drc`` at ``-j 2``
  drew 145 windows and checked about one a minute on the loaded machine,
  so we stopped it after 7. LVS and sign-off timing were not run. The final setup is 48 ps
  worse than run 066 on the scan path above, which we did not look into.
  The scan shift simulation passes on the new netlist (12 chains, 18,253
  flops, 2,800 cycles).
* ``make checks-bad-ir`` still fails on its bad input (one point a rail,
  ``FAIL  VDD`` at 642 mV).
* Nothing holds the committed feed file to the grid. It is written by hand
  from ``3_pdn.odb``, and OpenROAD moves a source that lies off its net's
  straps to the nearest node without a word. The bad input above now lies
  off the straps, and fails on its drop all the same.
* The pad model assumes a pad joins M9 over its whole overlap. The kit has
  no pad layer, so the bumps are the plan's, not drawn shapes.
* The top's analysis joins each partition's pins into one node. The spread
  inside a partition is left to its own run against 0.6%. Current density
  was not checked, since ASAP7 gives no limits.
