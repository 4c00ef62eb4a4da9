ECO trials on the routed levels
===============================

Trials of the ECO stage (``flow/common/eco.tcl``, ``make eco-LEVEL``) on
the routed databases of seg_bank run 045, fusion run 024 and the top of run
062, at commits dbb4d1c to d126235, and a second top trial on run 066.
None of them ended with a final database, so no layout picture and no
sign-off run stand for them. The figures below are those of the stage's
own log lines (``eco:``) and of the router's progress lines. The logs of
the first trials were on a build machine that has since been replaced and
are not kept. From commit e343130 the stage runs only
where a level sets ``NAME_ECO=1``.

The stage reads the routed database, extracts it, reads the SPEF for each
corner and then the SDC, puts a ``BUFx4f_ASAP7_75t_R`` at each port that
reaches logic without one, runs ``repair_design``, then ``repair_timing``
for setup and for hold, legalises with the unchanged cells locked, destroys
every signal wire and routes again from a whole global route.

seg_bank
--------

First trial (SDC read before the SPEF, incremental global route). The
final stage ran on its result:

.. code-block:: text

   setup WNS at SS, extracted   -166.1 ps (run 045: -180.4 ps)
   setup TNS at SS              -61.63 ns
   hold WNS at FF               -12.4 ps (run 045: -25.3 ps)
   router violations            245 (run 045: 157)

With the SDC read before the parasitics, the port delays count from the
register at the mean arrival that the placement estimate gives, about 65 ps
later at SS than with the extracted wires, so the repair worked to a
different target from sign-off's.

Second trial (SDC read after the SPEF, as committed in dbb4d1c): 55 port
buffers, 647 cells resized, the repair's estimate of setup at SS from
-142.1 to -70.2 ps, of hold at FF from -81.9 to -37.0 ps, where hold repair
stopped on endpoints whose setup would break (RSZ-0064). The detailed
route ended after about 56 minutes, and the process then stopped with a Tcl
error ("extra characters after close-quote"), since the stage's script had
been edited while it ran: OpenROAD reads a stage script as it goes. A third
trial with the committed script was stopped by a restart of the machine.

fusion
------

One trial with the committed script of d126235: 350 port buffers, and the
repair's estimate of setup at SS from -137.9 to -46.4 ps. It was stopped in
detailed routing by the same restart.

Top
---

One trial in a scratch folder on the routed top of run 062: 376 port
buffers, 10 slew buffers and 24 hold buffers; setup at SS stayed at
-82.6 ps on the ``scan_in[4]`` path into ``u_seg_bank2``, which starts at a
port and so cannot be repaired inside the top. Placement was legal after the
new cells were snapped to rows. The router's first pass had 21,674
violations at 50% of it, where run 062's whole first pass had 1,470, and
the trial was stopped. The cause was not found; the candidates are the port
buffers beside the pins and the whole global route, which moves nets off
the guides that run 062 routed clean.

A second trial on the routed top of run 066 (commit be9e049, in a scratch
build folder with that run's partitions) repeated it: 342 port buffers,
15 buffers from ``repair_design``, 86 cells resized by setup repair, which
stopped at -100.3 ps on ``u_seg_bank0/fetch_valid`` (estimate), and 34
cells resized by hold repair (+5.1 ps). 5,372 nets were routed again. The
router's first pass ended at 39,021 violations in 10 minutes, where the
top's own detailed route of run 066 had 1,743, and its second pass was at
25,907 by 30% when the trial was stopped:

.. code-block:: text

   Viol/Layer     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl       0      0      0   1574      0   1559      0   1663      0    725      0
   Short        1664   1076   3391    493   1326    486   2740    496   2373    118    582
   eolKeepOut   1810      0   2466      0   2126      0   6528      0   2596      0    525

The violations reach every layer, M7 and V6 among them, where the top's
own route had none. The first pass also laid 97,741 um of wire against
80,399 um.

Cause and fix
-------------

Two faults of the stage, found on the routed top of run 066:

* A probe session read that database and ran the stage's whole global
  route. With the wires in place it routed 0 nets and wrote guides equal,
  byte for byte, to those of the global-route stage: a net that still has
  wires counts as routed, keeps its old guides, and its wires block the new
  nets. With every signal wire destroyed first, it routed all 5,372 nets
  without overflow (92,126 um). From commit 2b9610f the stage destroys the
  wires before the global route.
* With that fix alone, a third trial's global route ended with congestion
  over fusion (GRT-0115). The overflow lay on the ``pred_*`` nets, whose
  port buffers stood in the rows nearest their pins, away from both the
  pins on the north edge and fusion's output pins under them, so the nets
  crossed fusion sideways, where the top has no free horizontal layer. The
  first pass of that route was at 12,987 violations by 60%. From commit
  ec49603 a port wired straight to partition pins gets no buffer.

With both fixes (a fourth trial, commit ec49603): 298 port buffers, 15
slew buffers, 86 cells resized by setup repair (estimate -100.3 ps on
``u_seg_bank0/fetch_valid``), 34 hold buffers, no congestion, and the
router's first pass at 1,591 violations, against 1,743 in the top's own
route of run 066. The later passes gave 333, 339, 62, 49, 46, 46, 35 and 35
violations. The final stage on that database (no sign-off run) read setup
at SS -174.2 ps (TNS -2.53 ns) and hold at FF +2.9 ps, against -97.7 ps
and -5.1 ps before the ECO: hold is met, but setup is 76 ps worse than
before and 74 ps worse than the repair's estimate. The cause of the setup
loss was not looked into.

The seg_bank ECO of run 067 ran before both fixes, so its route also
started from the old guides. A rerun with the first fix was stopped in its
detailed route, because the stage script was edited for the second fix
while it ran, and OpenROAD reads a stage script as it goes. It was not run
again.

Open
----

* Only seg_bank's ECO has ended (run 067), before both fixes. The stage
  stays off by default.
* The repair sees no parasitics on the nets it changes (EST-0027), so its
  estimate is optimistic there.
* Hold repair stops where setup also fails (seg_bank -37.0 ps estimated,
  fusion's SRAM write data).
* Port buffers for the ports wired straight to partition pins are left
  out, so those ports stay in the electrical check's count at the top.
