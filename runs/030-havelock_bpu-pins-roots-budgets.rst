havelock_bpu: pins, roots and budgets at placement
==================================================

The top was placed on ``seg_bank`` views written from the bank's placed
database of commit a5902f2 (SS WNS -13.4 ps, 53.5%, 130.464 x 86.4 um) with
this commit's SDC, and on the ``fusion`` views of run 006, which predate
fusion's current RTL. The die is 376.758 x 183.06 um (2.06:1), with channels
of 8.02 um on both sides of the middle column and 9.67 um between the upper
and lower banks.

Causes
------

With the committed flow on the same views, the worst top paths and the
worst misses of the partition budgets were all the top's own wires:

* The fetch pins sat over fusion, where the top can place no cell. The
  first gate or buffer of a fetch net legalized at the top of a channel and
  drove the rest of the way down unbuffered, so the address spent over
  300 ps on wire before the fold into ``a2``:

  .. code-block:: text

                          430.0  430.0 ^ input external delay
         2   33.4  267.3  104.9  534.9 ^ fetch_addr[44] (in)
         1    1.0   22.5   78.2  613.1 v _3916_/Y (XOR2x2_ASAP7_75t_R)      (136.7, 176.3)
         2   31.7  250.0  124.2  737.4 ^ _3917_/Y (XNOR2x2_ASAP7_75t_R)     (136.7, 175.0)
         1    0.7   66.6  139.4  876.8 v _3919_/Y (AOI21x1_ASAP7_75t_R)     (171.3, 36.2)
                     14.2    0.0 1073.1 v u_fetch_history.a2[3]$_SDFF_PN0_/D
                                 -67.4   slack (VIOLATED)

* The views ask for less than the budgets at most partition inputs, so
  repair left the top late against them while the top's STA passed. The
  command register reached the far banks at up to 451.5 ps against 380 ps.
* Once the fetch pins moved, abc, which sees no arrival times, still spread
  ``redirect_valid`` into the fetch address folds at the fetch pins. The
  redirect went up the west channel to an AOI21 at y = 160 um and back down
  to ``a2[5]`` (-24.1 ps in an intermediate run). abc also buffers
  high-fanout nets as series chains of BUFx2.
* The fetch take and the redirect into the partitions wait for
  ``redirect_valid`` and ``rst_n`` (530 and 533.3 ps at the pins), while
  their budgets started from the fetch pins' 430 ps.

Fixes
-----

* The fetch pins enter over the west channel, where their repeaters can
  stand, and ``fetch_addr[5]`` enters over the middle of fusion with a root
  buffer at the top of each channel for the banks on that side. The reset
  pin gets a root each for the banks, fusion and the top's own registers.
  The roots are kept from repair, and gate cloning is off, since it copied
  the roots onto the pin nets.
* The top has its own place script. Timing repair takes every failing
  endpoint, and while it runs each partition input is held to the input
  delay of its partition's SDC by a ``set_max_delay`` worked out from the
  view's setup time (845 pins). The exceptions are removed before the
  reports.
* The fetch and redirect folds are separate modules through abc and
  flattened after it, and synthesis buffers are removed at the floorplan.
  ``lookup_taken`` selects between two values of bank 0's fold bit that
  already carry the reset.
* ``fetch_valid`` into the partitions is budgeted from the reset pin, 533.3
  + 250 = 783.3 ps, and ``fetch_redirect`` 533.3 + 200 = 733.3 ps. The bank
  view asks for 85 ps behind ``fetch_valid``.

Results
-------

Both columns are on the same views. The lower rows give how late the top's
latest arrival at a group of partition pins is against the group's input
delay, from an analysis session on the placed database (the partitions'
views with their own arcs, ideal clocks). A dash is an arrival within the
input delay.

===========================================  =================  ================
Placed, SS setup, FF hold (ideal clock)      Committed flow     This commit
===========================================  =================  ================
WNS (ps)                                     -67.4              -39.7
TNS (ps)                                     -197.4             -74.0
Failing endpoints                            5                  5
Worst top-owned endpoint (ps)                -67.4 (``a2[3]``)  -0.7 (``a2[6]``)
Hold WNS at FF (ps)                          +5.8               +5.6
Top cells                                    6,983              6,906
Top cell area (um2)                          804.4              804.8
``fetch_valid`` into the banks, late (ps)    159.9              30.8
``fetch_redirect`` into fusion, late (ps)    123.8              1.0
``fetch_addr5`` into the banks, late (ps)    75.0               30.0
``fetch_addr`` into fusion, late (ps)        1.4                12.3
Commands into the banks, late (ps)           71.5               3.3
``rst_n`` into the banks, late (ps)          6.3                \-
===========================================  =================  ================

The worst path of this commit is fusion's own reset, which its view asks for
463.6 ps behind ``rst_n`` against its 303.3 ps:

.. code-block:: text

                        533.3  533.3 ^ input external delay
       3    7.2   58.3   26.3  559.6 ^ rst_n (in)
       1   21.1   27.5   30.2  589.8 ^ reset_root_fusion1095/Y (BUFx12f_ASAP7_75t_L)
                  74.8   22.9  612.7 ^ u_fusion/rst_n (fusion)
                       -463.6  573.0   library setup time
                               -39.7   slack (VIOLATED)

The other failing endpoints are the late select through fusion into bank
0's fold bit (-18.0 ps, 818.3 ps of it fusion's arc from ``lookup_hist`` to
``lookup_taken``), ``lookup_set`` into fusion (-14.7 ps, where the view asks
for 947 ps behind a 240 ps input delay) and ``a2[6]`` (-0.7 ps). The ten
bench runs pass on the RTL of this commit.

Partition views
---------------

The views give each partition's clock pin a ``max_clock_tree_path``
(393.9 ps for ``seg_bank`` at SS), while their clock-to-output arcs are
measured from an ideal clock. With the top's clock ideal, OpenSTA takes the
insertion off those arcs, so every path that starts inside a partition is
timed about 380 ps early at the top. In a copy of the views of run 006 with
the insertion set to 0, the late select from the banks to the fusion
prediction registers kept +119.3 ps instead of +502.1 ps, and the path into
bank 0's fold bit went from -14.8 to -33.9 ps. The figures above use the
views as written.

Not run or still open
---------------------

* The partitions were not placed again with this commit's SDC. The bank's
  placement met the tighter ``fetch_valid`` budget of before, and the views
  do not depend on input delays.
* The fusion views predate its RTL. Every figure at a partition pin rests on
  the placement estimate and on typical-only fakeram models.
* ``fetch_valid`` still reaches banks 0 and 2 up to 30.8 ps after its input
  delay and ``fetch_addr5`` bank 1 30.0 ps after it.
* The project's budget check (``make check-budgets``) was not run on this
  database. Clock tree, routing, hold repair and the early sign-off run of
  the placed top were not run either.
