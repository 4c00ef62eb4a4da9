seg_bank: floorplan by lane
===========================

The bank of run 066 (the same database as run 045) lost about 100 ps of
setup between the clock tree and global route, and its detailed route left
157 violations over the eastern macro ``u_nt_odd``. We rearranged the bank
by its data flow and moved the SRAM clock pins late, and took the frozen
netlist through floorplan, placement, clock tree and global route three
times (runs 070a to 070c) and then through detailed route.

.. image:: 070-seg_bank-floorplan.png

The picture is the placement of run 070c: the E lane in green, the O lane
in yellow, the row buffer in magenta and the training fields in cyan.

Cause
-----

In run 066 the O column and the east strip shared their logic across
``u_nt_odd``. Of the O lane's 1,166 registers, 644 were placed in the east
strip beside the row buffer and 513 in the O column, and the row buffer
took the read and write data of both lanes. The crossings report on the
global route of run 066 reads:

.. code-block:: text

   crossings seg_bank: u_nt_even.u_macro R0 x 38.752-55.472 um, 477 nets cross, M6 477 of 1136 free tracks (42%)
   crossings seg_bank: u_nt_odd.u_macro R0 x 94.224-110.944 um, 1035 nets cross, M4 2 of 1750 free tracks (0%), M6 1033 of 1136 free tracks (91%)
   crossings seg_bank: u_t_odd.u_macro MY x 55.472-72.192 um, 465 nets cross, M4 1 of 1750 free tracks (0%), M6 464 of 1136 free tracks (41%)

Crossing nets took 91% of the free M6 tracks over ``u_nt_odd``, and the
detailed router could not finish that crossing and the vias down at the
macro's pin edges (run 045). Setup fell by 88 ps from the clock tree to the
global route before repair (-46.6 to -134.1 ps), and of the 959 endpoints
that failed after repair, 546 were the four macros' address and data pins
from ``lookup_index`` and 128 the row buffer's ``written`` registers, all
paths that cross the bank from its east pins.

The SRAM clock pins stood 28 to 36 ps ahead of the registers' mean at SS
after global route and 31 to 43 ps at the final stage. The tree hangs each
of them one level above its nearest free-running leaf and then moves it
up while that brings it nearer its target, which was the mean. So every
index path into a macro lost that time.

Fix
---

* The E column holds the E lane alone. The O column holds the O lane, the
  row buffer with the late select and the training fields, and NT_O stands
  at the east edge of the core. A strip of 1.728 um east of it, without
  rows, holds the pins and their vias up to M6. The outline stays 130.464 x
  86.4 um, and the E column takes 34% of the logic width (21.168 um
  against 40.688 um), since the E lane is about a third of the placed cell
  area.
* The index and clock pins take the top 14 um of the east edge, level with
  the macros' address and clock pins. The other pin groups keep their
  bands.
* The tree aims the SRAM clock pins 30 ps after the registers' mean
  (``cts_hung_offsets``), which keeps every held buffer on the net above
  its nearest leaf.
* With about 200 endpoints failing after the tree, setup repair after the
  tree and at global route takes all of them instead of 2% (run 070b).
* After that repair the incremental global route ended with congestion
  (``GRT-0116``), so the bank is routed again whole after repair
  (``grt_incremental`` 0, run 070c).
* The detailed router gets 20 passes instead of 6.

Results
-------

.. code-block:: text

   crossings seg_bank: u_nt_even.u_macro R0 x 37.888-54.608 um, 530 nets cross, M6 530 of 1136 free tracks (47%)
   crossings seg_bank: u_nt_odd.u_macro R0 x 112.016-128.736 um, 133 nets cross, M4 6 of 1750 free tracks (0%), M6 127 of 1136 free tracks (11%)
   crossings seg_bank: u_t_odd.u_macro MY x 54.608-71.328 um, 525 nets cross, M4 1 of 1750 free tracks (0%), M6 524 of 1136 free tracks (46%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              145341         69952           48.13%             0 /  0 /  0
   M3              197069        114198           57.95%             0 /  0 /  0
   M4              167637         40532           24.18%             0 /  0 /  0
   M5              233579         36060           15.44%             0 /  0 /  0
   M6              268650         45329           16.87%             0 /  0 /  0
   Total          1012276        306071           30.24%             0 /  0 /  0

The index paths into the macros met setup at global route in run 070c,
and the worst paths left are the late select (``lookup_hist`` to
``lookup_select``, -14.8 ps) and short paths inside the E lane:

.. code-block:: text

   grt: before repair setup_wns_ss_ps -39.5 setup_tns_ss_ps -5839.9 hold_wns_ff_ps -81.3
   macro u_nt_even.u_macro/clk SS +55.8, FF +43.8 ps from the mean
   macro u_nt_odd.u_macro/clk SS +32.9, FF +21.6 ps from the mean
   macro u_t_even.u_macro/clk SS +57.4, FF +45.4 ps from the mean
   macro u_t_odd.u_macro/clk SS +47.4, FF +35.7 ps from the mean

==============================================  ===============  ===============  ===============
seg_bank                                        Run 066          Run 070a         Run 070c
==============================================  ===============  ===============  ===============
Placed setup WNS at SS (ps)                     -19.7            -14.8            -14.8
Placed setup TNS at SS (ns)                     -0.51            -0.04            -0.04
Clock tree setup WNS at SS (ps)                 -46.6            -16.5            +0.5
Clock tree hold WNS at FF (ps)                  -31.3            -71.1            -71.1
Global route setup before repair (ps)           -134.1           -46.5            -39.5
Global route setup WNS at SS (ps)               -147.9           -29.8            -14.8
Global route setup TNS at SS (ns)               -69.78           -0.88            -0.08
Endpoints failing setup at global route         959              90               23
Global route hold WNS at FF (ps)                -30.9            -42.7            -48.0
Overflow                                        0                0                0
M6 usage at global route                        31.0%            16.8%            16.9%
Global route wire length (um)                   247,345          220,889          220,907
Nets over ``u_nt_odd`` on M6 (of 1,136 free)    1,033 (91%)      124 (11%)        127 (11%)
SRAM clock pins from the mean at SS (ps)        -27.9 to -36.3   +31.9 to +52.1   +32.9 to +57.4
Cell area at global route (um2)                 3,385.5          3,307.9          3,311.2
Utilization at global route                     60.6%            60.9%            60.9%
Router violations                               157 (6 passes)   not run          0 (8 passes)
Final setup WNS at SS, extracted (ps)           -142.1           not run          -33.5
Final setup TNS at SS, extracted (ns)           -66.43           not run          -0.18
Final hold WNS at FF, extracted (ps)            -41.1            not run          -46.5
SRAM clock pins at the final stage, SS (ps)     -31.3 to -43.4   not run          +26.8 to +54.7
Final cell area with fill (um2)                 5,113.9          not run          5,052.2
==============================================  ===============  ===============  ===============

The detailed route of run 070c ended clean after eight passes in 48
minutes. After its first pass it had no violation on M6 and 3 on V5,
where run 066 had 222 M6 shorts and 94 V5 cut spacing violations:

.. code-block:: text

   pass        1      2      3      4    5    6    7    8
   violations  9,966  2,056  1,690  66   3    1    1    0

At the final stage, on extracted wires, the worst paths are the late
select (``lookup_hist`` to ``lookup_select[17]``, -33.5 ps) and the E lane's
probe of ``u_t_even`` read data out to ``train_seg_bits[0]`` (-18.2 ps),
which the late SRAM clock launches later. ``u_t_even`` stands at +54.7 ps
at SS, outside the window.

Run 070a had the floorplan and the late SRAM clock, with the common 2% of
failing endpoints repaired. Run 070b added the full repair and stopped in
its global route with ``GRT-0116``. Run 070c is run 070b routed again whole
after repair.

Hold at the SRAM inputs
-----------------------

The late SRAM clock costs hold at the macros' inputs, and the flow does not
recover it. At global route in run 070c hold misses by 48.0 ps at FF, on
370 macro pins (``u_t_even`` 129, ``u_nt_even`` 114, ``u_t_odd`` 93,
``u_nt_odd`` 34), from the write-back rows into the data pins and from
``lookup_index`` into the address pins, although the database holds 2,784
hold buffers (HB cells) against 213 in run 045. In run 070a each macro's
worst setup and worst hold slack summed to -22 to -45 ps, so moving the
clock alone cannot meet both, and the short legs need the buffers. Hold
repair at global route ends with ``RSZ-0064``:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -81.126 | -20416.752 | u_nt_even.u_macro/wd_in[58]
       final |       0 |       5 |            0 |    +1.4% | -47.984 | -5639.228 | u_t_even.u_macro/wd_in[36]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A repair session of our own on the global route of run 070a stopped at
-35.6 ps on ``lookup_index[5]`` into ``u_nt_even.u_macro/addr_in[4]``, a
path from the port through a buffer with four other loads and two AO21
gates, on which the repair put no buffer. With ``-allow_setup_violations``
the same session met hold (+5.0 ps) but setup fell to -213.0 ps.

The E macros are the latest because their held buffers hang from the same
net as the O macros', 39 to 60 um away, while the next choice the tree
script has, one level up, would put them 0 to 10 ps ahead of the mean at
SS (measured on the tree of run 070a). Those two choices are about 50 ps
apart, and the E macros' index paths need about 50 ps of the lateness. At
+55.8 and +57.4 ps they are also outside the 53.3 ps port-register window.

Failed or not checked
---------------------

* No sign-off run of this floorplan, so the figures above are the
  stages' own reports (the final stage on its own extraction). The views,
  the scan shift and the top were not rebuilt on the new pin positions,
  and the top's budgets and flat timing were not checked.
* The floorplan check (``scripts/check_floorplan.tcl``) passes its six
  items on the placement of run 070c. CI was not run.
* Run 070b failed in its global route (``GRT-0116``), and hold at the SRAM
  inputs and the port-register window of ``u_t_even`` fail in run 070c, as
  above.
* The crossings report fails on a database without global-route guides,
  as it did on the placement of run 066. Its total counts a net once, and
  its layer figures count it on each layer whose guides span the macro.
