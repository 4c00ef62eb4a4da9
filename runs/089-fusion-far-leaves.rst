fusion: far clock leaves mended, slew margin at global route
============================================================

The fourth attempt on fusion's clock slew (records 073, 076 and 086 before
it), with a first slew margin at fusion's global route, in a scratch build
folder holding a copy of run 087's fusion, rebuilt from its placement
(``make -o build/fusion/4_place.odb final-fusion``) on commit 1355488 with
the changes below, and signed off with ``signoff run --only
slack,electrical,clocks,routing`` and its own ``--out``.

Cause read on run 087's databases
---------------------------------

Sign-off names ``tag_pred[43]`` as the worst of the 10 register clock
pins over 60 ps at TT. Its leaf, read by an OpenROAD script on run 087's
``5_cts.odb`` and ``6_final.odb`` (the same in both):

.. code-block:: text

   net clknet_2_0_0__31343_ driver clkbuf_2_0_0__31343_ BUFx12f_ASAP7_75t_L at 49.464 56.43
     clkload88 INVx4_ASAP7_75t_SL (the tree's dummy load) at 49.464 56.16
     nine registers (tag_branch[40] to [46], tag_pred[43], tag_taken[40]) at y = 88.56 to 107.46 um

The tree builder left the leaf buffer beside its dummy load, 32 to 51 um
south of all nine of its registers, so one BUFx12f drives a 51 um wire
to them. Record 086's cluster limit did not act on it because the
registers themselves lie within 8 x 19 um. The same script over all of
fusion's clock nets found 23 leaves whose farthest register lies more
than 30 um from the buffer, most of them behind the eight clock gates
``_31341_`` to ``_31348_``, whose 40 registers each lie in two groups
near y = 24 and y = 95 um.

Changes under trial
-------------------

* ``flow/common/cts.tcl``, after the tree is built, where a level sets
  ``cts_leaf_reach`` (fusion: 30 um): a leaf whose farthest register lies
  further than the reach from its buffer is mended. If its registers span
  more than the reach they are split once at the widest gap along their
  longer side, and the second group gets a copy of the buffer on the same
  input net, so that the tree keeps its depth; each buffer then stands at
  the centre of its group, and the tree's dummy loads move with the first.
  The legaliser that follows places them.
* ``flow/fusion/routing.tcl``: repair at global route aims 10 percent below
  the slew limit (``grt_slew_margin``, record 088).
* ``flow/common/grt.tcl``: fixed (``FIRM``) cells that repair widened are
  taken back to their own size in the flavour that repair chose. The first
  build of this trial stopped at global route with ``DPL-0033``: repair had
  made ``train_done[5]`` and ``train_done[7]`` SDFHx4, which overlapped
  their fixed neighbours ``train_done[6]`` and ``train_idle``. In the
  second build, 3 fixed cells were taken back.

.. code-block:: text

   cts: leaf clknet_2_0_0__31343_ reached 52.9 um; clkbuf_2_0_0__31343_ drives 9 of its 9 registers from (46.7, 99.4)
   cts: 24 far leaves mended, 19 of them split
   grt: 3 fixed cells taken back to their own width

Results
-------

==========================================  ==============  ==============
fusion                                      run 087         trial
==========================================  ==============  ==============
setup WNS at SS, clock tree (ps)            -36.8           -36.9
hold WNS at FF, clock tree (ps)             -34.1           -33.3
setup WNS before repair, global route (ps)  -75.4           -69.5
setup WNS at SS, global route (ps)          -49.2           -22.7
setup TNS at SS, global route (ns)          -14.76          -3.49
hold WNS at FF, global route (ps)           -11.3           -2.2
router violations by pass                   15,740 ... 0    16,206 ... 0
                                            (12 passes)     (12 passes)
sign-off setup at SS (ps)                   -71.4           -66.8
sign-off output setup at SS (ps)            -37.2           -28.3
sign-off hold at FF / TT (ps)               -11.5 / -5.7    -5.2 / +1.6
hold endpoints missed at FF                 36              24
clock slew at TT, sign-off (ps)             65.6 (10 pins)  47.6 (none over)
slew pins over 320 ps at SS                 4 (334.1 ps)    2 (320.6 ps)
sign-off routing                            passes          passes
==========================================  ==============  ==============

The clock item now passes (10 of 11 items; the eleventh fails only on
its stale pending row). Setup and hold move the right way but stay open:
the worst setup path is still an input path from ``lookup_set[1]``, now
into ``u_fusion_odd.u_macro/wd_in[191]`` (924 of 10,843 endpoints), and
the global route's -22.7 ps fell to -66.8 ps in routing; fusion has no
repair after routing (record 079). The two slew pins are the loads of
``_55707_``, whose net (``_28201_``) the global route's estimate put at
243.8 ps and routing at 320.6 ps.

Kept: the leaf mending, the fixed-cell rule, and the slew margin raised
to 25 percent for the 1.31 ratio of that net (not run in this trial; the
next full run is its first). The rows ``fusion:clocks`` and
``fusion:electrical`` leave ``signoff/pending``; ``fusion:slack`` gives
the trial's figures.

Not run
-------

* Sign-off items other than slack, electrical, clocks and routing, and
  the top on this fusion: the next full run.
* The leaf mending on seg_bank, whose clock item passes (its dry run on
  run 087's tree found 2 such leaves).
