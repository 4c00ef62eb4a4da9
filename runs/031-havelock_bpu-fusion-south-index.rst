havelock_bpu: on fusion's south read index
==========================================

Fusion's RTL of run 020 (read index beside its macros, ``rst_n`` off the
macro pins) was placed with this commit's SDC in the top's own build, at SS
WNS -151.5 ps, 52.1% and 99.792 x 140.4 um, and its views were written from
that database. The top was placed on them and on the ``seg_bank`` views of
run 030.

Cause and fix
-------------

The first run on the new views placed at +2.4 ps, but only because the views
time every path that starts inside a partition about 380 ps early (run 030,
section Partition views). With the insertion set to 0 in a copy of the views,
the late select from fusion's registers into bank 0's fold bit failed by
107.8 ps. Fusion's own arc is most of it, but abc had again spread
``lookup_taken`` through four cells ahead of the register:

.. code-block:: text

                   0.0    0.0    0.0 ^ u_fusion/clk (fusion)
       2    6.2   13.8  974.5  974.5 v u_fusion/lookup_taken (fusion)
       2    2.8   30.2   33.6 1008.1 v _5000_/Y (AND3x1_ASAP7_75t_L)
       1    1.4   49.5   26.3 1034.5 ^ _5012_/Y (AOI21x1_ASAP7_75t_R)
       1    0.8   10.0   33.8 1068.2 ^ place1635/Y (BUFx6f_ASAP7_75t_R)
       1    1.4   18.7   34.2 1102.5 ^ _5013_/Y (OA21x2_ASAP7_75t_R)
                                -107.8   slack (VIOLATED)

The select of that bit is now a module of its own through abc, as the
address folds are. The next run failed in detailed placement (DPL-0036 on
one repair buffer, ``wire1280``), for which the default search of about
27 um found no free site. Legalization may now move a cell 60 um across and
80 um up or down, since the nearest row to a cell left over fusion can be
half of fusion's width away. That run then missed at ``a2[0]`` by 55.1 ps, with the fetch fold
followed by five cells of redirect, hold, key and reset logic. ``a2`` now
forms those values ahead and passes the late fold through one kept
multiplexer with the key.

Results
-------

=============================================  ==============  ==============
Placed at SS, FF hold with an ideal clock      First run       This commit
=============================================  ==============  ==============
WNS, views as written (ps)                     +2.4            +5.9
TNS (ps)                                       0               0
WNS, views' insertion set to 0 (ps)            -107.8          -29.3
Hold WNS at FF (ps)                            +5.9            +6.1
Top cells                                      6,931           6,989
Top cell area (um2)                            807.9           811.2
=============================================  ==============  ==============

With the insertion set to 0, the two failing endpoints are bank 0's fold bit
(-29.3 ps) and ``H[0]`` (-15.1 ps). Both start at fusion's registers, whose
clock reaches ``lookup_taken`` in 975.2 ps against the 866.6 ps that its
budget leaves, and the top takes 59.4 and 37.6 ps after the pin, within its
140 ps. The ten bench runs pass on the RTL of this commit.

Against the input delays of the partition SDCs, the top's latest arrivals
miss by at most (analysis session on the placed database):

=====================================  ==========
Port group                             Late (ps)
=====================================  ==========
``fetch_valid`` into the banks         69.4
``fetch_valid`` into fusion            41.9
``fetch_redirect`` into fusion         38.7
``fetch_addr5`` into the banks         32.3
``fetch_addr`` into fusion             20.2
``train_index`` into bank 0            2.1
``lookup_hist`` into bank 2            1.3
=====================================  ==========

Every other partition input arrives within its input delay.

On the stitched bank views of run 017
-------------------------------------

The bank of run 017 (RTL of run 013, scan chains stitched, the budgets of
this branch) was then taken as views. The same flow placed at -52.1 ps, with
the worst endpoints behind a chain that repair had strung on the fetch take:

.. code-block:: text

       2    3.5   40.0   16.5  697.0 v _5289_/Y (NAND3x2_ASAP7_75t_L)
       1    0.8   11.1   30.9  728.0 v rebuffer1998/Y (BUFx2_ASAP7_75t_L)
       1    0.7    8.5   20.2  748.2 v rebuffer1997/Y (BUFx3_ASAP7_75t_L)
       1    0.7    8.5   19.5  767.7 v rebuffer1996/Y (BUFx3_ASAP7_75t_L)
       1    0.8    8.7   19.6  787.3 v rebuffer1995/Y (BUFx3_ASAP7_75t_L)
       1    0.8    8.8   19.7  807.0 v rebuffer1994/Y (BUFx3_ASAP7_75t_L)
       1    0.7    8.5   19.5  826.5 v rebuffer1985/Y (BUFx3_ASAP7_75t_L)

After timing repair, a rebuffer whose only load is another rebuffer is now
removed (five in this run) and the endpoints are repaired once more.

=============================================  ==============  ==============
Placed at SS on the views of run 017           Chains kept     Chains removed
=============================================  ==============  ==============
WNS, views as written (ps)                     -52.1           -14.5
TNS (ps)                                       -796.3          -14.5
Failing endpoints                              not counted     1
WNS, views' insertion set to 0 (ps)                            -39.6
Hold WNS at FF (ps)                            +6.0            +6.0
Top cells                                      7,005           7,001
=============================================  ==============  ==============

The one failing endpoint is fusion's ``fetch_valid``, which the top
reaches at 835.4 ps through a BUFx5 with 12 loads, against its 783.3 ps input
delay and the 820.9 ps that fusion's view asks for. With the insertion set
to 0, ``scan_out[6]`` and ``scan_out[4]`` fail by 39.6 and 37.1 ps (the bank
was placed with the earlier scan budget of 533.3 ps), and the late select
through fusion into bank 0's fold bit by 28.6 ps. The top's arrivals then
miss the input delays by up to 95.7 ps at the banks' ``fetch_valid``, 51.1
ps at ``fetch_redirect``, 25.7 ps at ``fetch_addr5``, 20.6 ps at fusion's
``fetch_addr`` and 8.0 ps or less at the read index and the commands.

Not run or still open
---------------------

* The fetch copies miss their budgets as listed, while the views ask for far
  less (85 ps behind ``fetch_valid`` in the bank).
* Clock tree, routing, hold repair and the early sign-off run of the placed
  top were not run. Every figure rests on the placement estimate and on the
  typical-only fakeram models.
