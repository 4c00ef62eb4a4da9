Top port buffers, the first rows' supply, and an ECO on fusion
===============================================================

Trials made while run 078 (``make signoff`` of the release) ran, each in
a scratch build folder that held copies of run 076's levels, so that make
ran only the stages under trial (``make -o`` on the partitions' placed and
ECO databases). Run 076's partitions are the run 078 partitions' twins
except seg_bank's ECO slew margin (commit b17e3b2). None of these changes
is in run 078. The top's changes are commit 822d322.

Top: port buffers at its own placement
--------------------------------------

Cause. With the top's ECO off (run 077), no stage buffered the top's
ports: run 076's top sign-off found 378 ports that reach logic with no
buffer. The top's worst paths at global route began at ``fetch_addr[5]``,
whose pin drives 25.4 fF of wire down across fusion unbuffered (run 077).

Fix. The port buffering of the partitions' placement moves into
``flow/common/ports.tcl`` and the top's placement calls it too, after the
roots and the clock chain are in, with ``scan_en`` freed from case
analysis. ``buffer_ports`` leaves ``fetch_addr[5]`` alone, since its only
loads are the two roots under dont_touch (RSZ-0085, then ODB-1211 on a
plain ``insert_buffer``), so the roots are freed for one ``insert_buffer``
that puts its buffer in the rows north of fusion under the pin:

.. code-block:: text

   [INFO RSZ-0027] Inserted 403 BUFx4f_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 57 BUFx4f_ASAP7_75t_R output buffers.
   ports: 460 port buffers, 0 port nets kept
   net fetch_addr[5]: fetch_port2279 BUFx4f_ASAP7_75t_SL A at (188.352, 181.440) um

Top: the first row beside a partition
-------------------------------------

Cause. Run 076's own IR check read VDD 4.16% (26.2 mV) at the top's own
cells against 7.6 mV on VSS. The worst VDD nodes were cells at y = 180.9 um,
the first row north of fusion (whose top edge is at 180.624 um). The rows
stand one row height (``row_halo_y``, 0.27 um) from the partition, and the
rail between the first and second row (180.891 to 180.909 um) reaches
3 nm into the power grid's halo of the same height around the partition
(180.624 to 180.894 um), where pdngen lays no via stack. Read from
run 076's ``3_pdn.odb``: over fusion's width the VDD rails at 181.44,
181.98 and 182.52 um each have 9 stacks from M2 to M7 (27 in all) and
the rail at 180.9 none, so that rail reached M7 only along 50 um of M1 and M2 to the
channels.

Fix. The partition grid's halo is 20 nm short of a row height
(``pdn_halo_y`` in ``flow/havelock_bpu/pdn.tcl``): it still cuts the
rail on the partition's edge, and the first row's rail gets its stacks.

.. image:: 079-havelock_bpu-vdd-drop.png

The VDD drop of the trial's routed top in the own IR check (the scale ends
at 15.1 mV; run 076's ended at 26.2 mV at the strip north of fusion).

Results of the top trial
------------------------

The top rebuilt from synthesis to the final stage on run 076's partition
views, then the own checks ``check-levels`` and ``ir-havelock_bpu`` and
``signoff run --only slack,electrical,routing,clocks,goals`` (``goals``
reads only the figures of a full run and reports nothing here):

.. code-block:: text

   place   setup_wns_ss_ps 4.1  hold_wns_ff_ps 5.1  cells 7345
   grt     Total 1504727 139059 9.24% 0 / 0 / 0  setup_wns_ss_ps -18.2  setup_tns_ss_ps -28.2  hold_wns_ff_ps 3.4
   route   [INFO DRT-0199] Number of violations = 2.
   final   setup_wns_ss_ps -16.3  setup_tns_ss_ps -19.5  hold_wns_ff_ps -0.5
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst _6226_/A 0.4029 ns (at most 0.32)
         fail slew/func/TT: 4 pins over; worst _6230_/B 0.3748 ns
         fail slew/func/FF: 4 pins over; worst _6230_/B 0.3605 ns
   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.013812 ns, fetch_addr[29] to u_fetch_history.lookup_fold[3]$_SDFFE_PN0P_/D; 1 of 2760 endpoints miss
         fail hold/func/FF: -0.000512 ns, u_update_queue.train_findex[6]$_DFFE_PP_/QN to u_update_queue.sent_count[0]$_SDFF_PN0_/SI; 1 of 2772 endpoints miss
   OPEN  routing      5 of 7 items passed
         fail rules/Metal_Spacing/M3: inst:u_seg_bank0 and scan_in[1] at 0.045 96.372 um
         fail rules/Metal_Spacing/M5: VSS and pred_snapshot[2] at 198.948 182.790 um
   PASS  clocks       10 of 10 items passed
   PASS  die skew_SS  register means top 383.9, u_fusion 400.4, u_seg_bank0 386.3, u_seg_bank1 382.9, u_seg_bank2 410.1, u_seg_bank3 384.1, spread 27.2 ps (at most 30)
   PASS  die skew_FF  register means top 248.4, u_fusion 263.7, u_seg_bank0 259.6, u_seg_bank1 256.3, u_seg_bank2 274.9, u_seg_bank3 246.1, spread 28.8 ps (at most 30)
   PASS  VDD  worst 15.10 mV (2.40%) over 120 feed points, at the pins in mV: u_fusion 7.51, u_seg_bank0 15.06, u_seg_bank1 15.12, u_seg_bank2 13.91, u_seg_bank3 13.97, top cells 7.81
   PASS  VSS  worst 15.00 mV (2.38%) over 120 feed points, at the pins in mV: u_fusion 7.50, u_seg_bank0 13.77, u_seg_bank1 14.39, u_seg_bank2 14.37, u_seg_bank3 14.98, top cells 6.43

==================================  ==============  ==============  ==============
Top                                 run 076         run 078         trial (822d322)
==================================  ==============  ==============  ==============
Partitions under the top            run 076's       run 078's       run 076's
Ports with no buffer (sign-off)     378             not reached     0
Setup at global route (ps)          -89.4           -30.7           -18.2
Setup at SS, final stage (ps)       not recorded    -16.1           -16.3
Hold at FF, final stage (ps)        not recorded    +3.5            -0.5
Setup at SS, sign-off (ps)          -45.0           not reached     -13.8 (1 endpoint)
Hold at FF, sign-off (ps)           pass            not reached     -0.5 (1 endpoint)
Pins over the slew limit at SS      15 (557.6 ps)   not reached     10 (402.9 ps)
Routing markers                     2               not reached     2
Register means at SS / FF (ps)      36.1 / 28.5     33.3 / 29.2     27.2 / 28.8
Own IR check, VDD / VSS             4.16% / 2.41%   5.78% / 2.38%   2.40% / 2.38%
VDD drop at the top's cells (mV)    26.2            36.4            7.8
==================================  ==============  ==============  ==============

Run 078's column is what that run had reached when the machine stopped
(its top's sign-off run had not ended; record 078). Run 078 holds the
commits after run 076 (``fetch_valid`` moved, channels of 7.58 um, the
ECO's slew margin) but not 822d322, so the setup gain against run 076 at
global route and at the final stage comes mostly from those commits, not
from the port buffers: against run 078 the trial gains 12.5 ps at global
route and nothing at the final stage, and loses 4.0 ps of hold at FF on
one scan input. What the trial's commit does gain is every port
buffered and the VDD drop at the top's cells (36.4 mV in run 078, 7.8 mV
in the trial).

Both IR rails now pass the top's 2.4%, VDD by 0.02 mV: the banks' supply
pins on the west edge are the worst nodes on both rails. The register
means pass at both corners in this trial, but the partition pins moved
against their clock-tree targets between the tree and the final stage by
up to 26 ps (``u_seg_bank2/clk``: -228.1 ps from the mean at the tree,
-199.0 ps at the final stage, against a target of -225.2 ps), as they did
in run 076 (``u_fusion/clk`` -252.0 to -233.6 ps, ``u_seg_bank0/clk``
-229.1 to -205.4 ps); which pins move differs from run to run. Each pin
is fed from the top's clock chain through one buffer at the partition's
pin, 78 to 117 um from the leaf that the tree stage first chose
(``5_cts.log``), so the placement estimate of that wire decides where the
pin lands. The spread at SS is thus inside the limit by chance, not by a
margin.

The new M5 marker joins VSS and ``pred_snapshot[2]`` at y = 182.79 um, the
top rail of the strip north of fusion, where the pin's M5 wire now runs
down to its port buffer past the rail's via stack. The M3 marker on
``scan_in[1]`` at the west edge is run 076's.

fusion: the ECO stage
---------------------

Cause. fusion has had no ECO (``fusion_ECO`` 0, record 074): its own
detailed route takes about an hour. Run 076's fusion signed off at -69.5 ps
of setup and -11.5 ps of hold at FF on 36 scan inputs.

Trial. ``make fusion_ECO=1 final-fusion`` on run 076's routed fusion:

.. code-block:: text

   eco: before setup_wns_ss_ps -71.1 setup_tns_ss_ps -22495.2 hold_wns_ff_ps -11.4
   eco: 0 port buffers
   [INFO RSZ-0046] Found 143 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 150 hold buffers.
   eco: 370 nets touched by the edits; 39859 nets routed again
   router passes   16,199, 4,015, 3,160, 355, 162 violations
   final: setup_wns_ss_ps -170.6 setup_tns_ss_ps -20151.0 hold_wns_ff_ps 2.0

==============================  ==================  ==================
fusion, final stage             run 076             ECO trial
==============================  ==================  ==================
Setup WNS at SS (ps)            -71.1               -170.6
Setup TNS at SS (ns)            -22.50              -20.15
Hold WNS at FF (ps)             -11.4               +2.0
Router violations               71                  162
==============================  ==================  ==================

Hold closes, but the new worst setup path runs from ``train_branch[0]``
through ``hold17072``, an ``HB4xp67`` that the ECO's hold repair put on a
net with four loads: after the route it drives 33.2 fF at 790.9 ps of
slew (460.1 ps of delay). The repair saw no wire on that net (EST-0027),
the weakness that record 074 found for slew repair. The second detailed
route of every net also doubled the router violations. fusion's ECO stays
off.

Not run
-------

* Neither trial ran ``drc``, ``lvs``, ``antenna`` or ``ir`` of the sign-off
  command; the top's halo change puts via stacks 0.27 um from fusion's
  edge, which only the top's DRC run can judge.
* The top trial's partitions are run 076's, not run 078's.
