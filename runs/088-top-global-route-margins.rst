The top: slew and setup margins at global route, router passes, scan pins
=========================================================================

Trials on the top's open items of run 087 (routing, slack, electrical),
in scratch build folders holding copies of run 087's partitions and
top, on commit 1355488 with the changes below. The top was built again
from its floorplan (trial 1) or from its clock tree (trials 2 and 3),
and only the top; the partitions are run 087's throughout.

Cause read on run 087's databases
---------------------------------

Sign-off's slew pins and the global route's estimate of the same pins,
read by an OpenROAD script that routes run 087's ``6_1_grt.odb`` again
and estimates from that route:

==================  ===================  =====================
pin                 global route (ps)    sign-off, SS (ps)
==================  ===================  =====================
``_6208_/A``        290.6                425.8
``_6230_/B``        253.6                398.2
``place1790/A``     293.5                398.5
``_6226_/A``        384.9                342.6
``_4751_/Y``        351.5                409.7
``output2274/A``    299.9                337.8
``_4679_/B2``       216.2                362.5
==================  ===================  =====================

The worst pins lie at the far ends of nets from the two-row strip north
of fusion (y = 180.6 to 183.1 um) to the top region south of it
(y below 44.5 um): ``place1798`` (a BUFx3 at 160.1, 180.9 um) drives
``_6230_/B`` at 183.8, 43.7 um. Those nets cross fusion, where no
repeater can stand, and the extracted wire is heavier than the
estimate: 45.1 fF against 36.4 fF of wire on that net. Repair at global
route saw them under 320 ps and left them, and pins that did exceed 320
ps there (``_4751_/Y`` on ``train_choice[0]``, an INVx4 driving 84 fF
into five partition pins) came back over the limit after the second
global route that follows repair.

The setup miss (-17.8 ps, ``fetch_addr[36]`` into
``u_fetch_history.a2[4]``) runs through the same kind of net: the fold
logic of ``fetch_addr`` sits at its pins in the north strip and its
result crosses fusion to the ``a2`` registers. Paths from the
``redirect_*`` pins at the south edge into the same registers have 33
ps to spare, so moving the registers north would move the miss to them.

The two router markers of run 087 had stood from the router's sixth pass
to its ninth, where ``route_end_iteration`` 8 stopped it. The M3 marker
joins ``scan_in[1]`` and ``u_seg_bank0``: the pin placer put the pin at
the north end of the scan pins' region, which ends on the bank's south
edge (y = 96.36 um).

Changes under trial
-------------------

* ``flow/common/grt.tcl``: repair at global route takes a level's
  ``grt_slew_margin`` (percent below the slew limit) and
  ``grt_setup_margin_ps``; both default to 0, which is the earlier
  behaviour.
* ``flow/havelock_bpu/routing.tcl``: ``grt_slew_margin`` 30, from the
  ratios above (the worst, 1.57 at ``_6230_/B``, is not covered; a strong
  driver at the near end is the remedy that repair finds).
* ``flow/havelock_bpu/detail.tcl``: the router runs until no violation
  is left, or after its 31st pass.
* ``flow/havelock_bpu/pins.tcl``: the scan pins keep 1 um from the banks'
  edges.
* Trial 2 adds ``grt_setup_margin_ps`` 20 in the top's ``routing.tcl``.
* Trial 3 adds, to trial 2, the partition budgets of the placement stage
  (``hold_to_budgets``) held during repair at global route.

Results
-------

The flow's own reports (setup at SS, hold at FF; the final stage on the
flow's extraction):

============================================  ========  ========  ========  ========
top                                           run 087   trial 1   trial 2   trial 3
============================================  ========  ========  ========  ========
slew pins over 320 ps, end of global route    7         1         0         0
setup WNS at global route (ps)                -25.8     -7.9      +11.4     -25.0
setup WNS, final stage (ps)                   -17.4     -17.7     +6.5      -12.4
hold WNS at FF, final stage (ps)              +3.2      +1.0      +1.7      +2.5
slew pins over 320 ps, final stage            11        0         0         1
router violations left                        2         0         0         0
router passes                                 9         13        14        13
============================================  ========  ========  ========  ========

Repair at global route found 59 slew violations with the margin (17
without) and inserted 46 buffers in 52 nets; on the nets across fusion
it put a BUFx12f or BUFx16f at the near end (``wire2516``, a BUFx16f,
on run 087's ``net1672``).

Sign-off on trial 1 (``signoff run --only
slack,electrical,routing,clocks,lvs``): electrical, routing, clocks and
lvs pass (electrical and routing report their pending rows as stale),
and slack stays open at -15.6 ps, ``fetch_addr[43]`` into
``u_fetch_history.a2[2]``.

A whole sign-off run on trial 2 (``signoff run`` with its own ``--out``):
slack, electrical and routing pass, each failing only on its stale
pending row; setup +9.3 ps at SS (``fetch_addr[38]`` into
``u_fetch_history.a2[6]``), hold +1.7 ps at FF, no slew pin over 320
ps. lock, design, placement, size, structure, equiv, crossings, grid,
parasitics, bench, corners, power, clocks, constrained, exceptions,
sdc, macros, rtl, ir, gatesim, coverage, lvs, mutants and drc (145 of
722 windows, 2,235 s) pass; levels stays open on the partitions' own
verdicts, and record fails only because this run's setup figure is not
run 082's in ``runs/signoff.csv`` (the run had no ``--record``). The own checks on trial 2
with run 087's partitions:

.. code-block:: text

   budgets havelock_bpu: 158 port groups passed, 3 failed
   FAIL  u_seg_bank0  fetch_valid   input  783.3 ps, slack -6.7 ps at fetch_valid
   FAIL  u_seg_bank0  train_flush   input  380.0 ps, slack -19.8 ps at train_flush
   FAIL  u_seg_bank0  train_tag     input  380.0 ps, slack -17.4 ps at train_tag[0]
   FAIL  setup SS    WNS -39.7 ps, TNS -0.460 ns
   FAIL  hold FF     WNS -11.4 ps, TNS -0.121 ns
   FAIL  crossings SS worst setup across each copy's ports in ps: u_fusion -10.8, u_seg_bank0 6.6, u_seg_bank1 54.8, u_seg_bank2 6.9, u_seg_bank3 66.2

Against run 087 (11 groups short; crossings u_fusion -9.9, u_seg_bank0
15.3, u_seg_bank2 -1.6 ps), eight budget groups and the crossing of
u_seg_bank2 now meet. The flat misses inside u_fusion are fusion's own.

Trial 3 met all 161 budget groups, but the top's own setup fell to
-12.4 ps. Its repair table opened at -545.4 ps on
``u_seg_bank0/train_flush``: the held limits are worked out from the
placement stage's ideal clock, and at global route the clock is
propagated, so they are too tight and repair spends itself on them. Not
kept; a budget hold that counts the propagated clock was not written.

Kept: trial 2 (the slew and setup margins, the router's passes, the scan
pin margin).

Not run
-------

* The partitions were not built again: their items and the levels check
  come from the next full run.
