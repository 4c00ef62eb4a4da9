havelock_bpu: clock tree on the placed partition views
======================================================

The top of run 031 (commit 26feb9d, seg_bank views of run 017, fusion views
of run 020) was taken from its placed database through the common clock
tree and global route stages, with the top's routing layers M1 to M7.

Cause and fix
-------------

The first tree stage stopped in hold repair (RSZ-0060, 1,556 hold buffers).
The partition views are written from placed databases with an ideal clock,
so their ``clk`` pin carries the load of every flop clock pin behind it
(360.5 fF in ``seg_bank_SS.lib``, 916.2 fF in ``fusion_SS.lib``). The tree
builder clustered all five partition pins on one leaf, and its latency
balancing then strung 270 ``delaybuf`` cells through the tree:

.. code-block:: text

     7 1666.3 1705.4  406.0  519.4 ^ clkbuf_4_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
              5153.5 1530.6 2050.0 ^ u_seg_bank0/clk (seg_bank)

The top now reads a copy of each partition view, written by
``flow/havelock_bpu/view_copy.py`` at every stage, in which ``clk`` loads
10 fF (the partition root buffer of 2.3 fF and its stub). The copy also
moves every ``clk`` arc by the view's ``max_clock_tree_path`` (393.9 ps at
SS, 189.6 ps at FF), because the arcs are measured from an ideal clock at
the partition's registers and the timer leaves the insertion out once the
top clock is propagated. The tree builder still reads the insertion and
clocks the partition pins early by about that much.

Results
-------

=============================================  ==================  ==================
After the clock tree stage                     Views as written    View copies
=============================================  ==================  ==================
Insertion at SS, register mean (ps)            2,265.9             585.6
Insertion at FF, register mean (ps)            1,365.2             343.1
Register spread SS / FF (ps)                   601.7 / 408.1       42.4 / 29.4
Partition pins from the mean, SS (ps)          -845 to -421        -353 to -332
Partition pins from the mean, FF (ps)          -256 to +158        -201 to -181
Setup WNS at SS before repair (ps)             -1,155.5            -147.4
Hold buffers                                   1,556 (stopped)     380
SS WNS / TNS after repair (ps)                 not reached         -145.0 / -3,761.8
FF hold after repair (ps)                      not reached         -10.6
=============================================  ==================  ==================

The partition pins lead the register mean by 332 to 353 ps at SS, where the
views ask for 393.9 ps, so the partitions' registers are clocked 40 to 60 ps
after the top's. That costs the late select from fusion into the fold
registers, now the worst path (``u_fusion`` to ``bank_fold[2]``, -145.0 ps).
The input ports lose about 80 ps to OCV, because the tree builder puts a
chain of delay buffers in each branch of the 586 ps register tree, so
clock reconvergence credits only the root:

.. code-block:: text

                       580.0 1213.2 v input external delay   (reference pin at 633.2, late)
     3    5.6  139.1  143.9 1529.6 ^ hold2760/Y (HB4xp67_ASAP7_75t_R)
                20.2    1.0 1619.1 ^ u_update_queue.train_index[7]$_DFFE_PP_/CLK   (552.5, early)
                             -64.0   slack (VIOLATED)

A single shared delay chain on the register side of the tree would put the
chain under clock reconvergence and take most of that back.

Global route
------------

Global route on M2 to M7 ended with no overflow (usage 19.1% on M3, 9.2%
in all) and repair on the routed wires. Timing is far from met, so detailed
route, fill and the stream to GDS were not started.

.. image:: 060-havelock_bpu-clock-tree.png

=============================================  ==============  ==============
At SS, FF hold                                 Clock tree      Global route
=============================================  ==============  ==============
Setup WNS (ps)                                 -145.0          -209.0
Setup TNS (ps)                                 -3,761.8        -7,874.8
Hold WNS at FF (ps)                            -10.6           -7.9
Insertion SS / FF (ps)                         585.6 / 343.1   601.0 / 353.3
Register spread SS / FF (ps)                   42.4 / 29.4     45.7 / 33.8
Overflow                                       not run         0
Top cells                                      8,087           8,192
Top cell area (um2)                            960.3           971.6
=============================================  ==============  ==============

The worst paths at global route run from ``u_seg_bank2`` to ``scan_out[5]``
and ``scan_out[4]``. The route gave the leaf wire to ``u_seg_bank2/clk``
211.7 ps and a 634 ps slew, so that pin now leads the mean by only 239.2 ps
at SS (66.6 ps at FF), and the scan output then crosses the die through four
buffers to the west edge:

.. code-block:: text

     2   58.8   21.9   44.8  172.0 ^ clkbuf_leaf_3_clk/Y (BUFx12f_ASAP7_75t_L)
               634.4  211.7  383.7 ^ u_seg_bank2/clk (seg_bank)
     1    6.3   25.1  588.3  972.0 v u_seg_bank2/scan_out[1] (seg_bank)
               331.0  109.5 1369.6 v scan_out[5] (out)

Not run or still open
---------------------

* Detailed route, fill, ``6_final.odb``, the GDS and the full sign-off run.
  The early sign-off run on ``6_1_grt.odb`` gave SIGNOFF PARTIAL with lock
  not applicable and placement, exceptions, constrained and sdc passed.
* The view copies stand in for views written after the partitions' clock
  trees. The arc shift assumes that every arc of a view is measured from an
  ideal clock, and the placement stages, which time with an ideal clock,
  were not rerun with the copies.
* The partition pins lead by 40 to 60 ps less than the views ask, and the
  clock wire to ``u_seg_bank2`` is not buffered. Every figure rests on
  estimated parasitics and the typical-only fakeram models.
