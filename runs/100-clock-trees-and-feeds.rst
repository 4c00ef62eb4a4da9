Clock trees of the partitions, the top's partition feeds, and the partitions' bench
===================================================================================

Trials on a rebuild of commit 883ed5d (the RTL and flow of run 099) on a
new machine, from an empty build folder, at four threads a stage as the
flow pins them. The rebuild repeated run 099 where both were read:
seg_bank's final stage read -26.7 ps setup and -5.8 ps hold (run 099's
sign-off: -26.8 ps output, -5.8 ps hold), and fusion's global route read
-40.4 ps, as in record 098. The trials restart from the rebuild's
placement (partitions) or from its views (top). Each section gives the
tool's own lines, the cause, the fix and the figures before and after.

The partitions' bench runs
--------------------------

Run 099's seg_bank mutant draw left survivor 27 (``counter != 2'b11``
stuck at 1 in ``lane[1].u_trainer``) although the saturation trace was
written for it. ``signoff run -j 2 signoff/seg_bank.toml --only mutants``
on commit 883ed5d repeated it:

.. code-block:: text

   note: survivor 27 (all): rtl/bank_trainer.sv:32: 'counter != 2'b11' stuck at 1 in 'if (taken[s]) begin', in the logic of lane[1].u_trainer.moves

The draw's bench folder held ten run scripts and none for the saturation
trace. Cause: a partition's sign-off configuration reads its own design
description (``designs/seg_bank.json``, ``designs/fusion.json``), whose
plusargs had not been given the new trace; only the top's
``design.json`` had it. The drawn mutant, replayed with the draw's own
bench and ``+test=saturation +signoff_mutant=27``, fails at cycle 1520
(``pred_taken`` expected ff, seen 7f), and the workload run passes with it.

Fix: the trace joins both partitions' plusargs (commit cecef89). Then,
with signoff 1.6d and the default draw:

==========  ===========================  ===========================
Level       all modules                  control
==========  ===========================  ===========================
seg_bank    30 of 30 (was 29 of 30)      18 of 20 (103, 109 survive)
fusion      30 of 30                     18 of 20 (92, 104 survive)
==========  ===========================  ===========================

The control survivors are those argued in the verification document.

SLVT trees in the partitions
----------------------------

fusion's worst path at global route, on the rebuild, with the capture
register's clock offset from the registers' mean at SS:

.. code-block:: text

   -40.6 lookup_set[1]  u_fusion_unit.lane[1].trained[2]$_SDFF_PN0_/D   clkoff SS -12.1 FF -11.1
   -19.4 lookup_set[1]  u_fusion_unit.lane[0].trained[0]$_SDFF_PN0_/D   clkoff SS 29.2 FF 16.8

   clock network delay (propagated)   371.5   (the input's reference register, late derated)
   clock network delay (propagated)   309.5   (the capture register, early derated)

Cause: every port path of a partition is timed from the register at the
registers' mean arrival, late derated (1.05) at the reference and early
derated (0.95) at the capture, with no common path credited between them.
The tree stood 346 ps deep at SS at global route, so the derates alone
took about 35 ps from each boundary path, and the taller fusion of
record 098 had lengthened it. The tree also spread its registers by
62 ps: lane 0 of ``u_fusion_unit`` was clocked 29.6 ps after the mean and
lane 1 11.7 ps before it, by where their leaves stood. Both trees were
built from BUFx12f in LVT.

Fix: both partitions build their trees from BUFx12f in SLVT (a20ef21).

==================================  ==============  ==============
figure                              LVT tree        SLVT tree
==================================  ==============  ==============
fusion insertion at CTS, SS (ps)    318.4           278.4
fusion register spread at CTS, SS   62.1            46.1
fusion setup at global route (ps)   -40.4           -27.5
fusion hold at global route (ps)    +0.9            -2.3
fusion setup after routing (ps)     -42.6           -22.8
seg_bank insertion at CTS, SS (ps)  325.0           285.9
seg_bank register spread at CTS     64.1            57.0
seg_bank setup at global route      -4.2            -7.3
seg_bank hold at global route       -15.8           -10.6
==================================  ==============  ==============

"After routing" is the ECO stage's first line (``eco: before``), run 099
for the LVT tree. With the SLVT tree fusion's worst path is the same
``lookup_set[1]`` cone at -23.5 ps (the capture register 1.0 ps before the
mean). The fusion trial was stopped in its ECO route to free the cores
for the full run, so it has no final figure.

seg_bank's setup margin at global route
---------------------------------------

seg_bank's output paths from ``field_select`` to ``train_seg_bits`` read
-4.2 ps at global route and -26.7 ps at the final stage on the rebuild. The
launching register is clocked 41 ps before the output's reference, so the
clock is not the cause; the path's AND-OR cells (``OA211x2`` into 15.8 fF,
61.5 ps; ``OA211x2`` into 7.9 fF, 68.8 ps at the final stage) drive wires
that extraction reads heavier than the global route's estimate.

Fix: repair at global route aims 15 ps beyond zero
(``grt_setup_margin_ps 15`` in ``flow/seg_bank/routing.tcl``, a20ef21).
On the SLVT tree:

=============================  ================  ===============
seg_bank                       no margin         15 ps margin
=============================  ================  ===============
setup at global route (ps)     -7.3              -1.8
hold at global route (ps)      -10.6             -5.4
utilization at global route    56.3%             56.1%
final stage setup (ps)         -26.7 (LVT tree)  -21.8
final stage hold (ps)          -5.8 (LVT tree)   -2.0
=============================  ================  ===============

The final stage still reads -21.8 ps on ``field_select[0]`` to
``train_seg_bits[1]``: the SLVT tree and the margin together gain 4.9 ps
at the final stage and do not close the path. The margin's share alone
was not measured after routing.

The top's partition feeds
-------------------------

The top feeds each partition clock pin from a buffer of its own, which
climbs the top's chain until the pin leads the top's registers by the
partition's insertion (settings of the top, section clock tree). On the
rebuild's partitions the tree stage reported:

.. code-block:: text

   cts: pass 2, u_fusion/clk within 5.2 ps of its target from clock_delay_52090, level 16 of 22
   cts: pass 2, u_seg_bank0/clk within 5.9 ps of its target from clock_delay_32088, level 18 of 22
   cts: pass 2, u_seg_bank1/clk within 1.6 ps of its target from clock_delay_42089, level 17 of 22
   cts: pass 2, u_seg_bank2/clk within 16.0 ps of its target from clock_delay_42089, level 17 of 22
   cts: pass 2, u_seg_bank3/clk within 11.9 ps of its target from clock_delay_42089, level 17 of 22

and at the end of the same stage, after repair and legalization, the pins
stood at these offsets from their targets (targets: the views' insertion,
237.6 and 147.8 ps for seg_bank, 252.5 and 161.7 ps for fusion, at SS and
FF; positive is late):

===========  ===============  ================  ====================
pin          feeds as before  sizes, re-placed  feed beside its tap
===========  ===============  ================  ====================
u_fusion     +6.8, +3.5       -2.0, +0.5        -12.1, +9.1
u_seg_bank0  -20.4, -6.0      +4.2, +14.8       +70.2, +100.0
u_seg_bank1  +14.6, +19.2     +9.1, +8.3        +15.1, +44.9
u_seg_bank2  +25.1, +29.6     +3.6, +14.3       +69.5, +99.3
u_seg_bank3  +21.9, +26.3     -3.7, -0.5        +305.0, +220.7
===========  ===============  ================  ====================

Cause: three bank feeds hang on one chain net (``clock_delay_42089``) with
wires of 130 to 170 um, so each tap tried changes that net's wire tree and
the arrival of the other feeds and of the top's registers below it; and
repair and legalization after the feeds moved the top's registers and
their tree. A chain level is about 17 ps at SS, so a pin can miss its
target by half of that on its level alone.

Fixes, in commit fd5e636: each feed tries six buffer sizes (BUFx6f to
BUFx24, SLVT) on the level found (``cts_feed_sizes``), and the feeds are
placed once more after repair and legalization (``cts_feed_after_repair``).
The middle column of the table is that code. A third change, the feed
buffer standing beside the chain stage that it taps so that its long wire
hangs on its own output, was tried and dropped (right column): the buffer
then drives the whole wire and the partition's clock pin, whose slew
lengthens the partition's own insertion, and the search climbed to the
clock port's own net without reaching the targets.

The trial of this code on the rebuild's (LVT) partitions went on through
the top's ECO and final stage, and the levels check (``make check-levels``)
then read the register means:

.. code-block:: text

   PASS  die          skew_SS      register means top 383.6, u_fusion 392.6, u_seg_bank0 382.9, u_seg_bank1 394.5, u_seg_bank2 377.6, u_seg_bank3 389.5, spread 17.0 ps (at most 30), every register 349.4 to 428.9 ps
   PASS  die          skew_FF      register means top 246.8, u_fusion 252.7, u_seg_bank0 252.3, u_seg_bank1 253.1, u_seg_bank2 247.4, u_seg_bank3 250.1, spread 6.3 ps (at most 30), every register 227.2 to 285.6 ps

against 51.8 and 40.8 ps in run 099. The top's final stage read +22.5 ps
of setup and +3.5 ps of hold. On the same databases ``make flat-timing``
read -19.0 ps of setup at SS (crossings into u_fusion -19.0, u_seg_bank2
-3.4 ps) and -6.4 ps of hold at FF, and ``make check-budgets`` passed 156 of
161 groups:

.. code-block:: text

   FAIL  u_fusion     fetch_addr             input   680.0 ps, slack -29.1 ps at fetch_addr[3]
   FAIL  u_fusion     fetch_valid            input   783.3 ps, slack -17.8 ps at fetch_valid
   FAIL  u_seg_bank0  fetch_valid            input   783.3 ps, slack -36.3 ps at fetch_valid
   FAIL  u_seg_bank1  fetch_valid            input   783.3 ps, slack -2.4 ps at fetch_valid
   FAIL  u_seg_bank2  fetch_valid            input   783.3 ps, slack -37.1 ps at fetch_valid

So the ``fetch_valid`` misses are not the register means' doing. Their
path starts at ``redirect_valid`` (530 ps of input delay, pin at
(169.0, 0.0) on the south edge), passes four BUFx12f of the port's
load-slew tree (82 ps over 35 um) before the NOR2, NAND3 and inverter
that make ``fetch_valid`` at (187, 32), and then crosses to the banks'
pins at y = 140.4 um around fusion, the last wire alone 61.4 ps into
u_seg_bank2. The budget hold of record 096 applies during the placement's
repair only, so the repairs after the tree do not see these paths as
partition inputs. Figures at sign-off for this code, with the
SLVT partitions, come from the full run that follows (run 101).

What was not run
----------------

* No trial reached sign-off; the full run at commit fd5e636 is run 101.
* The fusion SLVT trial was stopped in its ECO route.
* The top trial used the LVT partitions of the rebuild, not SLVT ones,
  and no sign-off run was made on it.
