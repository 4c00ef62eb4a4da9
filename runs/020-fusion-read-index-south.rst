fusion: read index beside the fusion macros
===========================================

The fusion RTL of commit 3b0a324 placed at -244.5 ps at SS (flow report of
the main build), with 3,111 failing endpoints. We grouped them by start and
end point before changing anything:

==================================================  =========  ==========
Group (by start point)                              Endpoints  Worst (ps)
==================================================  =========  ==========
``lookup_set`` to the fusion macros and unit        770        -244.5
``rst_n`` to the choice macros and the registers    809        -236.2
``lookup_select`` to ``lookup_taken``               2          -235.1
Segment store to the fusion unit                    677        -224.6
Choice unit row states to its buffer rows           548        -182.5
Lane, command and fetch inputs                      255        -52.2
==================================================  =========  ==========

The read index was the longest of them. ``lookup_set`` arrives from the top
region at 240 ps on the south edge, passes the set select and the fold XOR,
and then the fusion unit's compares and its 256-bit write data select on
their way to ``wd_in``. The fusion macros stood on the north edge, 91 um
from those pins, and the worst path crossed the partition twice:

.. code-block:: text

   311.1 _33346_/A     (9.1, 16.2)    set select, near the pins
   663.4 clone15259/B  (75.4, 16.5)   fold XOR
   922.4 rebuffer15348 (38.0, 65.1)   after the compares
  1181.5 _35820_/A     (34.6, 116.6)  write data select
         -244.5 slack (VIOLATED)

The reset reached every per-set history, the counter bits of the row-buffer
entries and every macro pin through the walk multiplexers, about 1,800
register and macro inputs in the 303 ps that its budget leaves.

Changes
-------

Floorplan and settings:

* The fusion macros stand on the south edge and face the column between
  them, where the read index and command pins now lie. The choice macros,
  whose read index has no set select, moved to the north corners. The band
  between keeps the bank pins on the west and east edges.
* The prediction registers are fixed in the band next to the late select.
  Placed freely they sat at their pins on the north edge and pulled the
  select logic of ``lookup_taken`` up and back down.
* Flops are LVT and placement repair may use SLVT. The growth allowance
  went from 20% to 15%, since placement had added 14 to 16%.

RTL (fusion only, ports unchanged):

* The per-set histories are cleared throughout a walk in place of a reset,
  and the counter bits of the row-buffer entries have no reset, since they
  are read only while the entry is valid. The macro pins take the walk
  register instead of ``rst_n``. What a macro does at the first edge that
  samples ``rst_n`` low is rewritten by the walk before any read is used
  (interface specification, section Reset and clear walk), and the histories
  take no command or read from the reset edge until the walk ends.
* The set select decodes ``lookup_set`` and picks the folds by a flat
  AND-OR.
* The choice counters of a block are picked in the late-select cycle from
  registers (entry and ``A[6:5]`` registered when the block is taken), so
  the fetch ports no longer reach the row buffer.
* The written rows of both interleaves load the fill hold at every edge,
  with no enable from the prediction index.
* The segment enables are folded into the one-hot pick of the late select,
  and the trainers step every counter on its own, so the selects only pick.

The table unit of commit 3e2eb47 (age order in a register, state terms kept
as nets) is part of this netlist.

Results
-------

==========================================  ==============  ==============
Placed at SS (flow report)                  Commit 3b0a324  This run
==========================================  ==============  ==============
Setup WNS (ps)                              -244.5          -148.2
Setup TNS (ns)                              -320.9          -84.2
Failing endpoints                           3,111           1,356
``lookup_set`` to the fusion macros (ps)    -244.5          -140.3
``lookup_select`` to ``lookup_taken`` (ps)  -235.1          -90.1
``rst_n``, worst endpoint (ps)              -236.2          -97.8
Hold WNS at FF, ideal clock (ps)            1.6             -3.7
Utilization                                 53.1%           53.3%
Cells placed                                39,590          40,707
Cell area (um2)                             4,897.9         5,030.0
Vt share R / L / SL                         86 / 14 / 0%    68 / 30 / 2.4%
Mapped cells, flops                         30,080, 4,771   32,103, 5,043
Outline (um)                                99.792 x 138.2  99.792 x 140.4
==========================================  ==============  ==============

The worst path is now the fusion unit's training, from the segment store
through ``can_train``, the training row pick, the trainer and ``changed``
into the row states, with its cells spread over most of the band:

.. code-block:: text

   Startpoint: g_tag[2].g_bank[0].missing$_DFF_P_
   Endpoint: u_fusion_unit.lane[1].trained[0]$_SDFF_PN0_
             -148.2   slack (VIOLATED)

The read index follows at -140.3 ps, now logic rather than wire. The set
select and the fold XOR take about 300 ps of it, and the unit's compares
and data select the rest.

What failed or was not checked
------------------------------

* Two placements with the same floorplan and almost the same netlist came
  out 40 to 50 ps apart, so single runs do not separate small changes.
* Inclusive placement regions for the prediction and done registers held
  none of them. Global placement read no region, so they were dropped.
* Done registers fixed in the rows under the macros kept those rows from
  being cut for the macros, and detailed placement stopped on the macros
  overlapping the end caps. Only the prediction registers are fixed now.
* A run that also removed the synthesis buffers at the floorplan reached
  -216 ps after repair and failed detailed placement for the reason above.
  It was not repeated on its own.
* The placed figures have ideal clocks, no hold repair and no routing. SRAM
  delays come from the typical-only fakeram view with a 10% derate.
* The picture shows the choice unit (green), the fusion unit (yellow), the
  row buffer (magenta) and the fixed prediction registers (cyan).
