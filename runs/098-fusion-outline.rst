fusion outline and the fixed die width
======================================

Run 095 left fusion at 58.75% utilization on the routed design before fill,
over the levels check's window of 54 to 57%, while seg_bank passed at
56.28%. The same run's die came out 375.894 um wide, 0.864 um narrower than
the outline fixed at RTL freeze.

Cause
-----

Each partition's outline comes from its synthesized cell area, a growth
allowance and the 56% target. fusion's allowance was 0.08, but the block
grew 14.9% from the scan netlist to the routed design (4,495.8 to
5,166.5 um2). By stage, from run 095's databases:

==============  =========  =====================================================
Stage           Cells um2  What changed
==============  =========  =====================================================
floorplan       4,763      scan ties on every SI pin (208 um2)
placement       4,896      ties gone at stitching, buffers +335 um2 (port buffers
                           41, repair and timing-driven placement about 290)
clock tree      5,152      clock buffers (BUFx12f throughout), hold cells 59 um2
global route    5,167      hold cells 70 um2
==============  =========  =====================================================

seg_bank's allowance of 0.20 matches its measured 18.0%. The die width was
the sum of two banks, the middle column and two channels of 7.58 um. After
the write-data change (record 092) the bank synthesized smaller and
narrowed from 130.896 to 130.464 um, which took the die with it.

Fix
---

fusion's allowance becomes 0.14 (``flow/fusion/settings.tcl``). Its height
is rounded up to 2.16 um, so this gives 138.24 um, 56.0% on run 095's cell
area, where the neighbouring steps give 57.3% (136.08 um) and 54.7%
(140.4 um). The top's floorplan takes the die width as a setting of
376.758 um and gives the bank-to-middle channels what the partitions leave,
8.01 um, and it stops if a channel would exceed 10 um. After track
alignment the channels are 8.064 um west and 7.974 um east of fusion,
whose origin is now (138.528, 42.384). The committed feed points were
written for the 376.758 um die, and the feed script on the new floorplan
writes the same file. The outline change was read against the
requirements, the plan and the specification (design review, section
Outline after run 095, O1 to O7).

fusion's ``train_idle`` register, fixed at the column foot about 28 um
above its pin, is fixed as SDFHx4 in place of SDFHx1. A fixed register keeps
its size through repair, and SDFHx1 took 107 ps at SS to drive the wire to
the output buffer (-14.6 ps on that output in the ECO trial of record 097).

Results
-------

fusion from run 095's synthesized netlist to global route, on the flow of
commit a62e2d1 with the allowance (trial 1) and with the allowance and the
SDFHx4 register (trial 2):

==================================  ================  ================  ================
Figure                              Run 095           Trial 1           Trial 2
==================================  ================  ================  ================
outline (um)                        99.792 x 133.92   99.792 x 138.24   99.792 x 138.24
utilization place, tree, GRT (%)    55.7, 58.6, 58.8  53.2, 56.1, 56.3  53.2, 55.9, 56.0
setup SS place, tree, GRT (ps)      -22.0, -29.9,     -27.2, -40.4,     -21.7, -49.8,
                                    -19.7             -45.7             -40.4
register spread SS at the tree      46.9 ps           74.7 ps           62.1 ps
input reference register at SS      348.0 ps          375.0 ps          371.4 ps
==================================  ================  ================  ================

Utilization now sits in the window, but setup at global route is 20 to
26 ps worse. The worst paths are still ``lookup_set`` into
``u_fusion_unit.lane[1].trained``. The logic on them is about 14 ps slower,
and most of the loss is in the clock tree. Its register spread at SS grew
from 46.9 to 62 to 75 ps. The register at the mean, which the input delays
count from, now arrives 23 to 27 ps later than in run 095, while the lane
registers on the ungated branch arrive no later. Mean clock arrival by
register group at global route (SS, estimated wires, from the clock port):

=============================  ===========  ========  ========
Group                          Registers    Run 095   Trial 2
=============================  ===========  ========  ========
``u_set_history``              512          334.0     364.1
``u_choice_unit`` lanes        716          335.0     348.4
``g_tag`` fields               296          348.4     360.4
``u_fusion_unit`` lanes        2,236        335.9     335.0
``u_select.pred_taken``        8            334.6     321.2
=============================  ===========  ========  ========

The 512 per-set history registers, fixed at the column foot, and the
choice unit under the north macros come 13 to 30 ps later on the taller
block, and the lanes that end the worst paths do not move. We did not find
why the tree builder serves those groups later, and no change to the tree
was tried. This is a cost of the change that the next full run measures at
sign-off.

The top was taken through floorplan and power grid on the new fusion
outline (an abstract of trial 1's placement) and run 095's seg_bank view:
``floorplan: die 376.758 x 183.060 um, banks 130.464 x 86.400, fusion
99.792 x 138.240, channels 8.019 um, top region 42.1 um high (14.6
needed)``. The power grid built without errors. Placement and routing of
the top on the new outline were not run before the full run.
