Scan chains by clock net, stitched on the final placement, and one SRAM feed
============================================================================

Scratch builds on the RTL of record 092 with the estimates of record 093,
from the floorplan to global route, one change at a time. None was routed
in detail.

Cause
-----

Record 085 found that almost all of the hold cells on scan paths sit on
chain steps between two clock gates, whose skew the shift path carries,
and that keeping each clock net's registers together removed them on
fusion but cost 12.9 ps of setup at sign-off, for a cause that was not
read. The cause shows on seg_bank: the chains were stitched on the first
global placement, before the timing-driven pass, and the grouped chains'
longer links then pulled that pass. Functional nets of 50 to 60 um came
out, driven by single flops and INVx1 (``u_table_unit.older[8]`` QN: 5
pins, 54.4 um; ``_11756_``: 49.0 um), with slews to 446 ps at global route
that the repair there did not see before its second route.

Changes
-------

* ``flow/common/scan.tcl``: ``group_by_clock`` keeps each clock net's
  registers together, each group in the snake's order and the groups in
  the order in which the snake first meets them. The partitions set
  ``scan_group_by_clock``; the top keeps the plain order.
* ``flow/common/place.tcl``: the partitions stitch on the final global
  placement. The SDC is read before the timing-driven pass, when every SI
  pin is still tied, and again after stitching.
* ``flow/common/cts.tcl``: ``cts_shared_macro_feed`` hangs seg_bank's four
  SRAM buffers from one feed buffer at their centre. With the pins aimed at
  the mean the feed search had tapped all four from the trunk net
  (``clknet_0_clk_regs``), one long wire each.

Results
-------

seg_bank, global route (the stage report reads the SDC after the estimate):

=====================================  ==========  ==========  ==========  ==========
seg_bank                               plain,      grouped,    grouped,    and shared
                                       first       first       final       SRAM feed
=====================================  ==========  ==========  ==========  ==========
setup WNS at placement (ps)            -3.6        -4.1        -43.6       -43.6
setup WNS at the tree (ps)             -24.4       -7.6        -59.5       -54.6
register spread at the tree, SS (ps)   68.0        67.1        92.1        73.8
setup WNS at global route (ps)         -34.9       -93.6       -26.6       -10.9
setup TNS at global route (ns)         -0.693      -4.395      -0.153      -0.094
hold WNS at FF, global route (ps)      -14.4       +3.7        -9.6        -24.0
hold cells at global route             1,680       685         1,478       503
hold cells driving a scan input        769         8           39          31
utilization at global route            57.5%       55.5%       57.7%       55.9%
=====================================  ==========  ==========  ==========  ==========

"first" stitches on the first global placement, "final" on the final one.
The last column is commit f2a8d2b's flow. Its hold miss is one path,
``fetch_valid`` into ``u_row_buffer.lookup_valid`` (-24.0 ps), whose
register stands on a late leaf and whose setup leaves hold repair no room
(RSZ-0064), and one row-data step (-5.6 ps).

fusion, global route:

=====================================  ==========  ==========  ==========
fusion                                 run 091     grouped,    grouped,
                                                   first       final
=====================================  ==========  ==========  ==========
setup WNS at placement (ps)            -55.0       -15.8       -22.0
setup WNS at global route (ps)         -27.0       -28.6       -19.7
setup TNS at global route (ns)         -3.516      -0.415      -0.035
hold WNS at FF, global route (ps)      -6.6        -3.1        -1.7
hold cells at global route             2,784       494         688
hold cells driving a scan input        1,652       43          36
register spread at global route, SS    73.2        54.9        45.8
utilization at global route            60.7%       58.1%       58.8%
=====================================  ==========  ==========  ==========

Run 091's column is its own stage report, which reads the SDC before the
estimate (record 093), so its
-27.0 ps reads about 24 ps light against the other two. The fusion figures
include the RTL of record 092.

The ungated branch
------------------

The spread that the shared feed leaves comes from the tree itself. On the
tree of the last column the 421 ungated registers (control and port
registers) stood apart from the 2,488 gated ones at SS:

.. code-block:: text

   FREE n=421 min=373.1 p10=375.2 med=383.9 p90=400.3 max=401.1 mean=386.8
   GATED n=2488 min=320.8 p10=328.8 med=348.2 p90=367.8 max=387.9 mean=347.3

The tree builder had put seven delay buffers ahead of the ungated branch.
``cts_trim_ungated`` (commit 058d0f4) takes them out one at a time while
that brings the two means nearer; on this placement it took one, and the
ungated registers then stood 4.6 ps from the gated ones.

=====================================  ==============  ==============
seg_bank, same placement               shared feed     and trimmed
=====================================  ==============  ==============
register spread at the tree, SS (ps)   73.8            64.1
setup WNS at global route (ps)         -10.9           -4.2
setup TNS at global route (ns)         -0.094          -0.020
hold WNS at FF, global route (ps)      -24.0           -15.8
utilization at global route            55.9%           56.3%
=====================================  ==============  ==============

The hold miss left is ``fetch_valid`` into ``u_row_buffer.lookup_valid``
again, an input whose minimum delay is 0, and three write-data pins by up
to 2.6 ps.

What it leaves
--------------

The grouping takes the scan inputs' hold cells out at both partitions
(seg_bank 623 to 31, fusion 1,652 to 36). seg_bank's register spread is
still 64.1 ps at the tree against run 091's 49.7 ps, inside the gated
branches, and that part was not traced further. fusion's utilization at global route (58.8%) stays
above the plan's 56% and the check's 57%. Both are open.
