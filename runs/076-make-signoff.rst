Closure run: make signoff from an empty build, with two stops at the top
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
c628b3a with an empty build folder, from 22:31 UTC, on the 15-core
machine, with every change of runs 068 to 075 in it. The partitions built
through without a stop. The top stopped twice:

1. Its ECO stage stopped five minutes in, in its incremental global route:

   .. code-block:: text

      eco: before setup_wns_ss_ps -46.3 setup_tns_ss_ps -175.9 hold_wns_ff_ps 2.0
      eco: 384 port buffers
      eco: 805 nets touched by the edits; 5217 nets routed again
      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

   The make run went on into its own checks, each of which found the top's
   final database missing and read an earlier stage; it was stopped there.

2. The same folder then ran ``make signoff SIGNOFF_FLAGS=--record
   havelock_bpu_ECO=0`` (the ECO off for the top from make's command line,
   so that the top's final stage reads its detailed route). The top's scan
   shift then stopped: iverilog refused the top's netlist, in which 14 nets
   of the top's clock chain had the names of their buffers
   (``clock_delay_01786`` and so on; ``insert_buffer -buffer_name
   clock_delay_N -net_name clock_delay_N`` numbers both alike). The same
   14 nets had been read without parasitics by the flat check. Commit
   1b7c1bd renames such nets in the final stage and stops on any clash
   left.

The third make run, ``make signoff SIGNOFF_FLAGS=--record
havelock_bpu_ECO=0`` at commit 1b7c1bd in the same folder, ran the final
stage of every level again (the partitions renamed nothing and their views
came out byte for byte the same, so nothing before the top's final stage
ran again), every sign-off run and the own checks. The figures below are
those of that third run unless a line says otherwise. It ended at 05:07
UTC with these verdict lines:

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF FAIL seg_bank (not signed off): 21 passed; failed: routing, drc, lvs, clocks; open: slack, electrical
   PASS build havelock_bpu
   SIGNOFF FAIL fusion (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical
   SIGNOFF FAIL havelock_bpu (not signed off): 21 passed; failed: crossings, drc, lvs, goals; open: routing, slack, electrical, levels
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   FAIL own ir-havelock_bpu
   PASS own checks-bad So this is not the
untouched run that the closure needs: the top's ECO is off, and the fix
came midway.

Partitions
----------

==============================  ==============================  ==============================
Stage ended (UTC)               seg_bank                        fusion
==============================  ==============================  ==============================
Placement                       22:39                           22:47
Clock tree                      22:54                           23:14
Global route                    23:03                           23:41
Detailed route                  23:36                           00:37
ECO                             00:17                           off
Final, GDS and scan shift       00:20                           00:45
==============================  ==============================  ==============================

====================================  ==================  ==================
Stage figures (flow's own reports)    seg_bank            fusion
====================================  ==================  ==================
Placed setup WNS at SS (ps)           -19.0               -55.0
Clock tree setup / hold (ps)          -17.8 / -54.6       -36.8 / -34.1
Global route setup / hold (ps)        -14.3 / +2.7        -49.2 / -11.3
Overflow at global route              0                   0
Router violations, detailed route     0                   71
ECO: before, from its own SPEF (ps)   -35.0 / +1.6        not run
Final, extracted setup / hold (ps)    -23.7 / +4.0        -71.1 / -11.4
Utilization at placement / route      51.8% / 60.7%       55.1% / 60.8%
Insertion SS / FF (ps)                291.5 / 163.2       347.7 / 194.8
Scan shift                            2 chains, 3,029     passed
                                      flops, passed
====================================  ==================  ==================

seg_bank's hold repair at global route inserted 1,735 hold buffers for 568
endpoints, most of them at the SRAM inputs, whose clocks stand 23 to 41 ps
after the registers' mean (``cts_hung_offsets`` of -30 ps, run 070): this
is most of the growth from 51.8% to 60.7%. The ECO found 287 setup
endpoints, could not repair the worst (-10.3 ps in its own view, RSZ-0062:
the buffering of the index compare's fanout failed, RSZ-0075), inserted 85
hold buffers and routed the bank again to 0 violations.

Sign-off, seg_bank:

.. code-block:: text

   SIGNOFF FAIL seg_bank (not signed off): 21 passed; failed: routing, drc,
   lvs, clocks; open: slack, electrical

   routing, drc, lvs, clocks   only "nothing fails under the pending row
                               seg_bank:...: remove the row"
   slack       setup/func/SS -22.3 ps, lookup_index[2] to
               u_t_odd.u_macro/wd_in[69], 148 of 6,642 endpoints;
               output_setup/func/SS -0.3 ps, train_seg_bits[12]
   electrical  slew/func/FF 12 pins over 320 ps (worst _15783_/A 325.9 ps)

So the bank now routes, passes DRC in the windows drawn, LVS and the
clock checks; those four fail only because their pending rows have
nothing left under them. What stays open is 22.3 ps of setup on the
lookup index into the SRAM write data and 12 pins up to 1.8% over the
slew limit.

Sign-off, fusion:

.. code-block:: text

   SIGNOFF FAIL fusion (not signed off): 21 passed; failed: drc; open:
   routing, lvs, slack, clocks, electrical

   drc         only "nothing fails under the pending row fusion:drc"
   routing     73 markers (V3 to V5 cut spacing, M2 to M5 end-of-line,
               M2 and M3 shorts and spacing) at x 33 to 60 um, y 45 to
               53 um: the north ends of the macros and the column between
   lvs         17 shorts from the same violations
   slack       setup/func/SS -69.5 ps, lookup_set[1] to
               u_row_buffer.fusion_hold[91], 833 of 10,843 endpoints;
               output_setup -37.2 ps, lookup_select2[7] to lookup_taken;
               hold/func/FF -11.5 ps at 36 scan inputs
               (row_bits[171] QN to SI), -5.7 ps at TT
   clocks      slew/TT 65.6 ps at 10 of 5,050 register clock pins (at
               most 60)
   electrical  slew/SS 4 pins over (worst 334.1 ps)

.. image:: 076-fusion-final.png

fusion at its final stage in run 076 (the flow's picture: register groups
in colour, macros as outlines). fusion's violations fell from 1,149 to 71 with the floorplan of run 071,
and its worst setup path is no longer the reset. Its routed database has
had no ECO (off for time).

Top
---

=====================================  ==================
havelock_bpu (third make run)          figure
=====================================  ==================
Placed setup / hold (ps)               -0.3 / +5.8
Clock tree setup / hold (ps)           -1.0 / +3.7
Global route setup / hold (ps)         -89.4 / +0.8 (TNS -1.78 ns)
Router violations                      2
Final, extracted setup / hold (ps)     -45.3 / +2.0
Insertion SS / FF (ps)                 384.3 / 246.6
Register spread SS / FF (ps)           12.7 / 18.4
Nets renamed apart from instances      14
Scan shift                             12 chains, 18,265 flops,
                                       2,800 cycles, passed
=====================================  ==================

Before the rename, the first final stage had read the insertion as 362.1
ps at SS: the 14 chain nets had been left without parasitics.

At global route every worst path started at ``fetch_valid``, which enters
over the west channel; its net ran down to the take gate under fusion and
the take ran back up to the four banks (record 077 moves the pin).

Sign-off of the top ran through in 75 minutes (its DRC item ended last,
at 4,500 s):

.. code-block:: text

   SIGNOFF FAIL havelock_bpu (not signed off): 21 passed; failed:
   crossings, drc, lvs, goals; open: routing, slack, electrical, levels

   drc, lvs    only "nothing fails under the pending row ...: remove the row"
   goals       die_area_um2: 69127 (at most 68970)
   electrical  slew/func/SS 15 pins over (worst _6226_/A 557.6 ps);
               port_buffers: 378 ports meet logic with no buffer
   slack       setup/func/SS -45.0 ps, fetch_addr[38] to
               u_fetch_history.a2[6], 6 of 2,760 endpoints; every hold
               item passes
   routing     2 M3 spacing markers: VSS and net1811 at (177.3, 13.3) um,
               u_seg_bank0 and scan_in[1] at (0.05, 96.4) um
   crossings   10 crossings with no [[crossing]] entry: scan_in[7]
               (asynchronous) to u_seg_bank3.scan_in[1]
   levels      seg_bank and fusion report SIGNOFF FAIL

The die came out 377.622 x 183.06 um (69,127.5 um2), over the goal of
68,970 um2: seg_bank's lane floorplan (run 070) is 130.896 um wide where it
was 130.464, and the top kept its channels of 8.0 um, so the die grew by
twice 0.432 um. Channels of 7.58 um give back 376.758 um (commit after this
record; not yet built).

The ``crossings`` failure is new: with setup taken off the scan inputs in
func (run 069), the command takes each ``scan_in`` as an asynchronous input
that reaches a register, and wants a ``[[crossing]]`` entry for it.

Own checks
----------

First run by hand with the recipe's own commands (``make CHECK`` for each
of ``SIGNOFF_OWN``, in the recipe's order) while the top's sign-off run was
in its DRC windows, and then by the make run itself after the top's
sign-off, which gave the same figures. The make run's verdict lines
(``build/signoff_results.txt``) follow; the hand run's ``checks-bad`` was
stopped so that the two would not share the flat check's folder.

.. code-block:: text

   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels   utilization seg_bank 60.90%, fusion 60.76%
                           (window 54 to 57%); register means at SS: top
                           384.3, u_fusion 414.0, u_seg_bank0 404.1,
                           u_seg_bank1 385.4, u_seg_bank2 393.4, u_seg_bank3
                           377.9 ps, spread 36.1 ps (at most 30); at FF
                           spread 28.5 ps, passes; SLVT 12.9% of the die;
                           channels 8.02 and 9.67 um
   FAIL own flat-timing    parasitics: every loaded net annotated; setup SS
                           -74.6 ps (fetch_valid into u_seg_bank2), TNS
                           -1.033 ns; hold FF -11.4 ps; crossings u_fusion
                           -36.9, u_seg_bank0 -18.4, u_seg_bank1 -12.5,
                           u_seg_bank2 -74.6, u_seg_bank3 -20.3 ps
   FAIL own check-budgets  153 port groups passed, 8 failed: fetch_valid
                           of all four banks (-37.4 to -78.4 ps),
                           u_seg_bank2 lookup_hist -23.7, train_taken -24.1,
                           train_choice -2.2, u_fusion fetch_addr -24.1 ps
   FAIL own ir-havelock_bpu VDD 4.16% (26.2 mV at the top's cells), VSS
                           2.41% (15.2 mV), limit 2.4%, at partitions of
                           193.9 mW and top cells of 4.4 mW
   PASS own checks-bad     every own check failed on its bad input

Against run 066: flat setup -217.7 to -74.6 ps, flat hold -24.0 to -11.4
ps, budget misses 31 to 8, register-mean spread 112.9 to 36.1 ps at SS
and 119.3 to 28.5 ps at FF. The own IR check is worse: VDD at the top's
cells reads 26.2 mV where VSS reads 7.6 mV, which run 072's grid, judged
on run 066's placement, did not show; its cause has not been looked for.

Before and after
----------------

===============================  ===================  ===================
Figure                           run 066              run 076
===============================  ===================  ===================
Sign-off setup, seg_bank         -141.5 ps            -22.3 ps
Sign-off setup, fusion           -97.7 ps             -69.5 ps
Sign-off setup, top              -96.9 ps             -45.0 ps
Sign-off hold                    -41.1, -7.6, -5.1    pass, -11.5, pass
Router violations                157, 1,149, 27       0, 71, 2
LVS shorts                       35, 98, 2            0, 17, 0
Checks open or failed            6, 6, 8              2 (+4 stale rows),
                                                      5 (+1), 6 (+2)
Flat setup / hold                -217.7 / -24.0 ps    -74.6 / -11.4 ps
Budget misses                    31                   8
Register means, SS / FF          112.9 / 119.3 ps     36.1 / 28.5 ps
Utilization, partitions          60.6% / 61.1%        60.90% / 60.76%
===============================  ===================  ===================

The pending rows that had nothing left under them (seg_bank routing, drc,
lvs, clocks; fusion drc; the top's drc and lvs) are removed in the commit of this
record, and the others carry run 076's figures.

Cause of the top's ECO stop
---------------------------

The ECO's database was kept from a scratch copy of the run (the stage run
again with ``-allow_congestion`` and stopped after its global route), and
a full global route of it was run once to find the congested cells:

.. code-block:: text

   Total          1530022        141599            9.25%             0 /  0 /  0
   violation type: Horizontal congestion
     srcs: net:net2165 net:net2166 net:net2167 net:net2183 net:net2190 ...
     comment: capacity:5 usage:6 overflow:1
     bbox = (138.5100, 180.6900) - (139.0800, 181.2600)

A full route ends with no overflow, but every congested cell lies at y 180
to 183 um and x 138 to 142 um: the row strip between fusion's north edge
and the die edge (run 074), where the ECO now puts a buffer at each of the
44 ``pred_*`` ports, since the strip brings them within
``port_buffer_reach``. The ports stand within a few microns of each other
there, so 44 buffers and their nets share cells whose horizontal capacity
is 0 to 14 tracks, and the incremental route, which may move only the
touched nets, gives up where a full route moves others away. The strip
is too narrow for the buffers at that pitch: either the ``pred_*`` buffers
are spread along the strip or the strip is made deeper. This was not tried
here.

Not run
-------

* The top's ECO (stopped as above, then off).
* A ``make signoff`` through without a stop: not reached.
* ``make handoff`` on this run's databases.
