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

Not run or still open
---------------------

* The ``seg_bank`` views are those of run 030, from a bank placement without
  the scan chains stitched.
* The fetch copies miss their budgets as listed, while the views ask for far
  less (85 ps behind ``fetch_valid`` in the bank).
* Clock tree, routing, hold repair and the early sign-off run of the placed
  top were not run. Every figure rests on the placement estimate and on the
  typical-only fakeram models.
