Partition trials: seg_bank's east-edge strap, fusion's ECO and useful skew
==========================================================================

Trials on the two partitions after run 103, each from a detached worktree
with its own build folder, on 2026-12-24 and 2026-12-25 (UTC). None is a
full run: the top was not built on any of them, and no figure here
replaces run 103's in the README.

seg_bank: one more M5 pair at the core's east edge (trial 104)
--------------------------------------------------------------

Cause read on run 103. seg_bank's core is 128.736 um wide and its M5
pairs stand every 5.4 um from x = 0.24, so the last pair (VSS at 124.44,
VDD at 124.63 um) ends 4.1 um from the east edge. The rows above
``u_nt_odd`` (y = 84.3 to 86.1 um) run out to that edge, where the port
buffers of the east pins and two SLVT clock buffers of the ungated chain
stand, and they reach a strap only through the M1 and M2 rails. Sign-off's
VSS drop along that row rose from 2.51 mV at x = 125.44 um (0.40%) to
4.94 mV at ``input8977``, x = 128.41 um (0.785%); the rest of the bank
stays under 2.6 mV.

Change: ``flow/common/pdn.tcl`` adds one M5 pair 0.54 um inside the core's
east edge where a level sets ``east_edge_strap``, and seg_bank sets it.
The pair stands at x = 127.88 (VSS) and 128.08 um (VDD).

Run: ``make final-seg_bank scan-seg_bank views-seg_bank`` from an empty
build folder on commit 2979326 with the change, from 21:40 UTC, then
``signoff run -j 4 signoff/seg_bank.toml``, untouched.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 761 s
           fail pending/*: nothing fails under the pending row seg_bank:ir: remove the row
   OPEN  slack        34 of 36 items passed, 299 s
           fail output_setup/func/SS: -0.013473 ns (at least 0), u_table_unit.lane[0].return_reader[1]$_DFF_P_/QN to train_seg_bits[1]; 6 of 66 endpoints miss, by 0.04554 ns in all
           fail setup/func/SS: -0.004853 ns (at least 0), lookup_index[7] to u_table_unit.lane[0].trained[1]$_SDFF_PN0_/D; 4 of 6401 endpoints miss, by 0.011 ns in all

Every other check passed, drc and mutants included, and the verdict
line read ``SIGNOFF FAIL seg_bank (not signed off): 26 passed; failed:
ir; open: slack``. The ``ir`` item fails only because the pending row no
longer has a miss under it. The worst drops are now 2.55 mV on VSS (0.405%) and 2.70 mV on
VDD (0.43%), both at ``clkbuf_1_0__f_clk`` in the middle of the bank,
against the limit of 0.6%. Slack is as in run 103 within the spread of a
new route (output -13.5 ps against -9.7 ps, setup -4.9 ps against
-4.7 ps, on the same paths); the final stage's own report read -13.0 ps
and sign-off's hold +2.5 ps at FF. The picture is ``runs/104-seg_bank-final.png``.
The change is kept. The top's own drop over the new pair was not run.

fusion: the ECO's loss (trials 104 and 106)
-------------------------------------------

In run 103 fusion's ECO took setup at SS from -19.7 ps (routed, extracted)
to -22.4 ps by its own estimate and to -34.3 ps after its route. Timing
each step of the ECO on run 103's routed partition (an instrumented copy
of ``flow/common/eco.tcl``, not kept) showed the whole loss at the first
step, the port buffers: -19.7 ps before, -33.6 ps after, with slew and
hold repair changing nothing on that path.

Trial 104 ran the ECO without setup repair (``eco_setup_repair 0``) from
run 103's ``6_2_route.odb``, then the final stage, views and sign-off,
by the Makefile's commands: the ECO's estimate read -33.6 ps, its route
-33.4 ps, and sign-off -33.3 ps on 45 endpoints (run 103: -34.2 ps on 22).
Against the routed partition, every net on the worst path kept its wires,
and every stage after the port kept its delay to within 0.2 ps:

.. code-block:: text

   routed (run 103, before the ECO)                 ECO without setup repair (trial 104)
   ^ lookup_set[2] (in)                     19.3    ^ lookup_set[2] (in)                              4.8
   ^ _37025_/Y (BUFx12f_ASAP7_75t_SL)       22.6    ^ eco_port_buffer_015630/Y (BUFx4f_ASAP7_75t_R)  30.9
                                                    ^ _37025_/Y (BUFx12f_ASAP7_75t_SL)               20.2
   arrival at u_fusion_unit.pending[5]/D  1288.6    arrival at u_fusion_unit.pending[5]/D          1302.3

So the 14 ps come from the ECO's port buffer, an RVT ``BUFx4f``, on
``lookup_set[2]``. That port needs one because placement's timing repair,
which does not skip gate cloning (``flow/common/place.tcl``), copied its
input buffer: in run 103's ``4_place.odb`` ``lookup_set[2]`` drives
``_37025_`` (BUFx12f) and ``clone14695`` (BUFx6f), and ``lookup_set[3]``
drives ``_37026_`` and ``clone14681``. In run 103 the ECO's setup repair
then sized that buffer to an SLVT ``BUFx6f`` and swapped other cells of
the path to SLVT, which its estimate counted as 11 ps; after its route, 17
of the 25 nets of the path had new wires and the path read -34.3 ps.

Trial 106 ran the ECO as committed (setup repair on) from the same
``6_2_route.odb``, with fusion's ECO port buffer set to the SLVT
``BUFx12f`` of its clock tree (``eco_port_buffer``). Its estimate read
-19.6 ps after repair, and its route -32.1 ps (``eco: after``). On the
worst path the SLVT port buffer cost 5.1 ps in place of 14.0, but the
later stages lost 7 ps again, 6.4 ps of it in the wire from ``_51246_``
(AND3x4) to ``_51247_`` (OA21x2), which, as in run 103, was routed again
(its M6 stretch gone); 17 of the path's 25 nets had new wires, the same
nets as in run 103, while without setup repair (trial 104) none had. The
path's own cells kept their masters, so which edit beside the path took
its wires was not read. On fusion the ECO thus loses after its route about
what its setup repair gains. The change was not kept: the 2 ps against
run 103 lie within what a new route gives. Its sign-off read ``SIGNOFF OPEN fusion (not signed off): 27 passed;
open: slack``, setup -31.9 ps on 24 endpoints and output -10.2 ps.

Trial 107 removed the cause instead, from synthesis on, to global route:
fusion's placement repair ran with ``-skip_gate_cloning
-skip_buffer_removal`` (a new ``place_repair_options`` setting). Every
input port but ``clk`` then drove one buffer after global route, so the
ECO would insert none. The stages read (setup WNS and TNS at SS, hold at
FF; run 103 in brackets): placement -32.5 ps (-21.6), the tree -22.3 ps
(-31.4), global route after repair -21.5 ps, TNS -0.266 ns, hold +0.3 ps
(-18.3 ps, -0.121 ns, -0.7 ps). Placement's worst path moved to
``lookup_select2[24]`` to ``lookup_taken``. With global route 3 ps and
0.14 ns worse, the trial was not routed and the change was not kept.


fusion: useful skew after the tree (trial 105, stopped)
-------------------------------------------------------

In run 103 the registers that missed setup at sign-off (the fusion unit's
``pending``, ``trained``, ``reading`` and ``held`` registers fed from
``lookup_set``) launched paths with 23 to 160 ps to spare and kept 31 to
117 ps of hold at FF, and their clock arrived about 12 ps (late, SS)
before the mean of the register that the port delays count from. A step
was added to the tree stage (not kept): each register that missed setup
after the tree, with its launched paths 40 ps clear and its hold 30 ps
clear, was moved behind a buffer of its own on its leaf net, for up to two
passes. Run from run 103's placement, before the tree stage's repair, it
chose 801 registers on 159 leaf nets in the first pass, most of them
``row_bits`` registers that repair later mends anyway, and left setup at
-87.2 ps (TNS -21.8 ns) and hold at -38.4 ps; it was stopped there.

The same step with one pass, timed on run 103's repaired tree
(``5_cts.odb``, placement parasitics), chose 69 registers on 48 leaf nets:
``pending[5]`` went from -32.2 to -24.6 ps, but the worst path moved to
``u_fusion_even.u_macro/we_in`` (-34.9 ps, from ``lookup_set[2]``), whose
SRAM clock cannot follow, and TNS rose from -0.726 to -0.967 ns. The idea
was not pursued.

What was not run
----------------

* No trial built the top, so the top's IR drop, flat timing and budgets
  with the new seg_bank grid are unknown.
* The fusion trials start from run 103's routed partition; the clone that
  causes the port buffer was not removed in any trial.
