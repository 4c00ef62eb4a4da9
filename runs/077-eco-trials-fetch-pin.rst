ECO slew margin, the top's ECO route, and the fetch_valid pin
=============================================================

Three trials on the databases of run 076, each in a scratch build folder
that held copies of run 076's levels, so that make or the stage script
ran only the stage under trial.

seg_bank: ECO slew margin and gate cloning
------------------------------------------

Cause. Run 076's seg_bank ECO left 12 pins 0.1 to 1.8% over the 320 ps
slew limit at FF, on nets that the ECO's repair made or that its second
route lengthened: repair sees no wire on a net that it makes (EST-0027).
Its setup repair also stopped at -10.3 ps in its own view with RSZ-0075
(buffering failed) on the index compare's fanout.

Trial. ``repair_design -slew_margin 10`` and setup repair with gate
cloning allowed, on run 076's routed bank (``make final-seg_bank``
started at the ECO stage), then ``signoff run --only slack,electrical``:

.. code-block:: text

   RSZ-0034 Found 6 slew violations.  RSZ-0038 Inserted 9 buffers in 6 nets.
   repair_timing  final -12.0 ps, 145 resized, 45 pin swaps, 10 cloned
   eco: 276 nets touched by the edits; 22709 nets routed again
   router passes  10,091, 2,307, 1,916, ... 3, 0 violations
   FAIL  electrical  13 of 14 items passed
         fail pending/*: nothing fails under the pending row seg_bank:electrical
   OPEN  slack       setup/func/SS -25.1 ps, lookup_index[2] to
                     u_nt_odd.u_macro/wd_in[58]; 161 of 6,642 endpoints

===================================  ==================  ==================
seg_bank after the ECO               run 076             trial
===================================  ==================  ==================
Pins over the slew limit (sign-off)  12 (FF)             0
Setup WNS at SS, sign-off (ps)       -22.3               -25.1
Failing setup endpoints              148                 161
Hold at FF, final stage (ps)         +4.0                +3.7
Router violations                    0                   0
===================================  ==================  ==================

The margin cleared the slew misses; cloning gained no setup (2.8 ps worse).
Commit b17e3b2 keeps the margin and leaves cloning off. The margin alone
has not run.

Top: a whole global route in the ECO
------------------------------------

Record 076 found the top's ECO stopped by GRT-0232 in its incremental
global route, with the congestion in the row strip north of fusion where
the 44 ``pred_*`` port buffers stand, while a whole route of the same
placement had no overflow. Trial: the ECO with a whole global route
(``eco_incremental`` 0) and the slew margin, on run 076's routed top, then
the final stage:

.. code-block:: text

   eco: before setup_wns_ss_ps -46.3 setup_tns_ss_ps -175.9 hold_wns_ff_ps 2.0
   eco: 384 port buffers
   eco: 817 nets touched by the edits; 5217 nets routed again
   router: 1 violation left
   final: setup_wns_ss_ps -102.6 setup_tns_ss_ps -1868.1 hold_wns_ff_ps 5.7

The stage now runs through, but setup falls from -45.3 ps (run 076's final
stage without the ECO) to -102.6 ps: the new global route and the port
buffer on ``fetch_valid`` lengthen the path from ``fetch_valid`` into
``u_seg_bank2/fetch_valid`` (a 51.5 fF wire from the pin's buffer to the
take gate, 252.6 ps, and 231.9 ps of slew at the bank pin). The top's ECO
therefore stays off until the ``pred_*`` strip is mended (commit 7ffe0f0);
the switch ``eco_incremental`` (commit 3916fb0, 0 in the top's
``routing.tcl``) is kept for that.

Top: fetch_valid at the middle of the north edge
------------------------------------------------

Cause. In run 076 the top's worst paths at global route all started at
``fetch_valid``, which entered over the west channel (``pins.tcl``): its
net ran from the pin to the take gate in the top region under fusion and
the take then ran back up to all four banks (-89.4 ps, TNS -1.78 ns at
global route). Trial: ``fetch_valid`` placed 2 um west of ``fetch_addr[5]``
at the middle of the north edge, the top rebuilt from its floorplan
(``make grt-havelock_bpu``) on run 076's partitions:

====================================  ==================  ==================
Top at global route                   run 076             trial
====================================  ==================  ==================
Setup WNS at SS (ps)                  -89.4               -63.6
Setup TNS at SS (ns)                  -1.78               -0.07
Hold WNS at FF (ps)                   +0.8                +5.2
Worst path                            fetch_valid into    fetch_addr[5] into
                                      u_seg_bank0         lookup_fold[0]
Overflow                              0                   0
====================================  ==================  ==================

No path from ``fetch_valid`` is among the three worst any more; the worst
is now ``fetch_addr[5]``, whose pin drives 25.4 fF of wire down across
fusion with no buffer (202.9 ps of slew at the pin). The top was not routed
in detail in this trial. Commit 7ffe0f0 moves the pin.

Top: channels for the wider bank
--------------------------------

Run 076's top came out 377.622 um wide, over the die goal of 68,970 um2,
since seg_bank's lane floorplan made the bank 0.432 um wider and the top
kept its 8.0 um channels. With ``channel_x`` 7.58 the top's floorplan
stage (synthesis and floorplan only, in the same scratch folder) reads:

.. code-block:: text

   floorplan: die 376.758 x 183.060 um, banks 130.896 x 86.400, fusion 99.792 x 136.080, top region 44.3 um high (14.6 needed)

The top was not placed or routed with it.

Top: the scan inputs as a static crossing
-----------------------------------------

Run 076's top failed ``crossings``: with setup taken off ``scan_in`` in
func (run 069), the command takes the ten scan inputs for asynchronous
inputs into the partitions' chains. They carry data only in shift, and
``make scan-proof`` proves on the final netlists that with ``scan_en`` at 0
they reach no register's data. Commit da77aa4 lists them in the top's
sign-off configuration as one ``[[crossing]]`` of scheme ``static``, modes
``func``, with that reason. ``signoff run --only crossings`` on run 076's
top, with the configuration of that commit:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 54 s
           fail pending/*: nothing fails under the pending row havelock_bpu:crossings: remove the row
           note: listed with a reason, and not verified: static/scan_in

The crossing items pass, and the command prints the entry as not
verified, as it does for every static scheme; the pending row is removed
in the same commit.
