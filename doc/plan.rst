Havelock-BPU design plan
========================

Havelock-BPU is the branch direction predictor of the server core. Every cycle
it predicts the eight 4-byte slots of one 32-byte fetch block, at 937.5 MHz
(1066.6 ps) in ASAP7, and it is placed once in each of the 96 cores. What is
seen at its ports and registers, cycle by cycle, is specified in "Havelock-BPU
interface and register behaviour", cited below as the interface
specification, and is not repeated here.

The predictor is a segmented, fused, ahead-pipelined bi-mode gDAC with per-set
histories. The 128-bit global history ``H`` is split into four 32-bit segments.
Each segment has a bi-mode predictor of its own (a taken-biased table T and a
not-taken-biased table NT, steered by a shared choice table), and a fusion
table combines the four segment predictions of each slot into the final
direction. This follows the gDAC and fusion gDAC organisation of "A Simple
Divide-and-Conquer Approach for Neural-Class Branch Prediction" (slides
"gDAC" and "fusion gDAC"). The tables are read one block ahead and the
newest history bits and the current address select late from the rows read,
as on the slide "ahead-pipelined gDAC" of the same document.

The fusion table is indexed with the address and a per-set history. The set is
classified by method AA of "Improving Branch Prediction Accuracy by Using
Various Histories" (section 3.1), which XORs the lowest L address bits with
the next L bits. We use L = 5 on the block address, which gives 32 sets with a
16-bit history each.

Levels
------

=============  ======================  ==========================================  =============
Level          Instances               Macros                                      Cells (est.)
=============  ======================  ==========================================  =============
havelock_bpu   top                     none of its own                             12,000
seg_bank       u_seg_bank0 to 3        4 x fakeram_256x128                         20,000 each
fusion         u_fusion                2 x fakeram_256x64, 2 x fakeram7_64x256     18,000
=============  ======================  ==========================================  =============

``u_seg_bankK`` serves history segment K. The four banks are one hardened
block placed four times, so nothing inside a bank depends on K except through
its ports. The fusion partition holds the choice and fusion tables, the
per-set histories and the prediction registers. The top holds ``H``, the
index folding, the update queue, the configuration decoder and the clear-walk
sequencer. The die was planned for about 110,000 placed cells (4 x 20,000 +
18,000 + 12,000) and 20 macros. The mapped counts are in section Sizing.

Tables and macros
-----------------

=================  ==========  ============  ====================  ==========
Table              Where       Rows x bits   Macro (E and O)       In die
=================  ==========  ============  ====================  ==========
T                  each bank   512 x 128     fakeram_256x128       8
NT                 each bank   512 x 128     fakeram_256x128       8
choice             fusion      512 x 64      fakeram_256x64        2
fusion             fusion      128 x 256     fakeram7_64x256       2
per-set histories  fusion      32 x 16       flops                 none
=================  ==========  ============  ====================  ==========

The row widths follow from the counters a slot needs. A T or NT row holds
eight counters a slot (selected by ``h1``, ``h2`` and ``A[5]``), so 8 x 8 x 2
= 128 bits. A choice row holds four a slot (``A[6:5]``), 64 bits, and a
fusion row sixteen a slot, one for each value of the four segment bits, 256
bits. The counter layout and select rules are in the interface specification,
section Tables.

Every table is split by index bit 0 into an even macro (E) and an odd macro
(O), each with its own port. Index bit 0 is bit 0 of ``a2`` in every table.
The macros are single-port and have no write mask, so an update reads its
row, trains it and writes it back. Under full fetch a prediction read takes
one interleave of every table each cycle, the same one in all of them, and
the other one is left to updates. In all, 20 macros hold 589,824 bits (72 KB)
of counters.

Prediction pipeline
-------------------

Block *m* is the *m*-th fetch taken, at edge ``E(m)``, in the notation of the
interface specification, section Fetch and prediction. Its tables are read
with the address of block *m-2*, so the whole SRAM access lies before the
fetch address of block *m* arrives. A row in the table below is the cycle
that ends at the edge named.

=============  ===============  ==================================================
Edge           Where            Work for block *m*
=============  ===============  ==================================================
E(m-2)         top              ``a2`` with the key applied, ``set``, the address
                                fold and one 8-bit history fold per bank load
                                from block *m-2* and ``H`` through block *m-3*
E(m-2)+1       top to units     ``lookup_index`` formed as one XOR of ``a2`` and
                                a bank's fold and driven to the SRAM address
                                pins (index crossing), ``f_index`` formed in
                                fusion
E(m-2)+2       banks, fusion    SRAM access, the upper counter bits selected by
                                ``h2`` load the row-buffer entry of block *m*
                                at the end of the cycle
E(m)           pins, banks      fetch address arrives, each bank picks 32 bits
                                of the entry by ``A[5]`` into its
                                ``lookup_select`` registers
E(m)+1         fusion           ``h1`` resolved, T or NT picked by the choice
                                counter, fusion counter selected by the four
                                segment bits, slots below ``A[4:2]`` masked, first
                                taken slot found, prediction registers and ``H``
                                load at the end of the cycle (late-select
                                crossing)
E(m)+2         fusion           ``pred_*`` driven
=============  ===============  ==================================================

The prediction leaves two cycles after the fetch address arrives. The third
cycle that the requirements allow is kept in reserve for a register stage at
the fetch or prediction pins, should their budgets not close. The history loop
cannot use it, because a block's history bit is the ``h1`` of the next block
in the following cycle.

Because ``E(m)`` is at least ``E(m-2)+2``, an entry is filled at the latest at
the edge that takes its block, and the ``A[5]`` pick takes the filled value at
that edge. Two entries (even and odd blocks) are needed because, after a fetch
bubble, the entry of block *m+2* fills before block *m+1* is taken. A bank
entry keeps 64 bits, the four counters of each slot and table that ``h2``
leaves. The SRAM read is not critical. The typical model gives 218 ps from
clock to data (240 ps derated), and the farthest macro is about 110 um from
the row buffers.

Binding the index to blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The index of block *m* depends only on block *m-2*, the history through
block *m-3*, and ``psh`` and the key at the read. It never depends on the
cycle, and we rely on that in three ways:

* Fetch bubbles change no index, and a block is predicted the same way
  whatever the timing of the front end.
* The update can rebuild every index from its own packet, because ``a2`` and
  ``f_index`` travel in the snapshot and the segments in ``update_hist``.
* Prediction reads happen only after a block is taken, so an idle front end
  leaves both interleaves of every table to updates.

Update pipeline
---------------

An accepted update is decoded once, at entry into the top queue, into the
fields that the partitions need. Updates are sent in queue order, at most one
a cycle, by one registered command to all five partitions. Each partition
trains its tables on its own and reports the tags it has finished, and the
head leaves the queue when all five have reported it. The banks return their
segment bits to fusion, which trains its fusion counter once all four have
arrived. The timing of each step is in the interface specification, section
Update queue, and the buffer rules are in its section Table access rules.

The first implementation of the plan's rules gave 0.262 updates a cycle on
the workload at depth 8, with a write fraction of 0.432, against the goal of
0.5. The rules below replaced them. Together they give 0.515 updates a cycle
and a write fraction of 0.258 on the same workload, and the ones that came
later for timing did not lower the rate.

* Every unit takes its interleave bit from bit 0 of ``a2``. ``bank_index`` is
  ``a2 ^ {fold_8(S), 0}``, and bit 0 of ``f_index`` is bit 0 of ``a2``. One
  update then needs the same interleave in all six units, and a prediction
  read leaves the same one free in all of them, so an update no longer waits
  for the slowest of six independent interleaves.
* Every unit has four buffer rows per interleave (``ROWS``), so more updates
  can hold a row while their writes wait for a free cycle of the macro.
* An update is done in a unit when it trains, not when its row is written.
  Under full fetch a write can wait many cycles for its interleave, and the
  head no longer waits with it. Each partition reports ``train_idle``
  instead, and a configuration packet waits at the head until all five drive
  it high, so every earlier write-back has been written before the packet
  takes effect.
* ``train_idle`` is loaded with the state of the cycle that the edge ends, so
  it lags the rows by one cycle. This keeps the next-state logic of the
  buffer rows off that register, and the workload stays at 0.515. The lag is
  safe because an update is reported done no sooner than its row leaves the
  reading and held states.
* An update is sent at the edge that accepts it when no other packet waits
  to be sent, which takes a cycle off every update's time in the queue.
* The head retires at the edge that ends the first cycle in which the last
  of the five reports is driven. The top no longer registers the reports
  first, which saves another edge.
* T and NT start saturated after a walk (``2'b11`` and ``2'b00``). A counter
  trained toward its own bias then does not change, and its row needs no
  write.
* A taken-over row trains in a later cycle, by the rule for held rows, so no
  training follows an arbitration in the same cycle. The trainer is then fed
  from buffer-row state alone and the macro address takes no compare from the
  prediction index. Unplaced at SS this moved ``lookup_index`` to the macros
  from -285 to -30 ps, and register to register from -403 to -59 ps.
* Fusion trains from the cycle after the last bank's training. A bank drives
  its lane from its trainer in the training cycle, and fusion loads the lane
  into a per-tag segment store at the edge that ends it, so ``can_train`` and
  the fusion trainer's segment bits come from fusion registers. Unplaced at SS
  the lane inputs of fusion moved from -576.6 to -114.2 ps.

The per-set history of the update's set shifts when the command arrives in
fusion, in the order in which updates were accepted. It does not wait for
table training, which finishes out of order.

Reads out of order
~~~~~~~~~~~~~~~~~~

Under full fetch the free interleave is random with respect to the rows that
the queued updates need. A unit that served updates in order would give the
head its interleave in about half the cycles, which stays below one update
per two cycles even with no writes.

Each unit therefore serves the oldest pending update that can act in the free
interleave. Updates to one row stay in order and share one read and one write
through the write-back buffer. A row that did not change is not written, and
fusion reads its rows before the bank results return.

The plan first estimated 0.57 updates a cycle at depth 8 from a model with
random interleaves. The figures below are measured instead, by the reference
model and the testbench on the workload (a block every cycle, an update
offered every cycle, about a quarter of the branches random). The tables start
from the walk values, so the window of 8,000 cycles opens 20,000 cycles after
the walk and the figure is the sustained one.

==================  =====================  =======  =====================
Workload            First rules, depth 8   Depth 4  Depth 8
==================  =====================  =======  =====================
Predictions/cycle   1.000                  1.000    1.000
Updates/cycle       0.262                  0.385    0.515
Write fraction      0.432                  0.278    0.258
Measured by         model and testbench    model    model and testbench
==================  =====================  =======  =====================

The first-rules figure was taken with a window that opened sooner after the
walk. The testbench runs the design at its built depth, so the depth-4 figure
is the model's alone (``python3 model/gen_cases.py workload --depth 4``).

Sizing
~~~~~~

``UPDATE_QUEUE_DEPTH`` is the one sizing parameter, and 4 to 8 are accepted.
It stays 8, because depth 4 gives 0.385 updates a cycle and misses the goal
of 0.5. A queue entry holds about 95 bits once decoded (four bank indices of
9 bits, ``a2``, ``f_index``, set, selects, four 8-bit masks and a packet
flag), so we estimate 35 um2 of scan flops an entry and about 47 um2 with its
muxes, 190 um2 at depth 4 and 380 um2 at depth 8.

The cell counts below come from the synthesis of commit 0b2e815 (``make
synth-seg_bank synth-fusion synth-havelock_bpu``). They are mapped counts
before placement, so they hold no taps, repair or hold buffers and no clock
tree. The top's count leaves out the five partition instances, and its area
is the Yosys figure from the Liberty, where the partitions' areas come from
the kit LEFs.

==========================  =======  =======  ======  ====  ===============
Level                       Planned  Mapped   Flops   ICGs  Cell area (um2)
==========================  =======  =======  ======  ====  ===============
seg_bank, each              20,000   18,839   2,891   26    2,644.7
fusion                      18,000   31,083   4,793   70    4,304.2
havelock_bpu, own cells     12,000   3,958    1,092   10    694.4
Die (4 banks, fusion, top)  110,000  110,397  17,449  184   15,577.5
==========================  =======  =======  ======  ====  ===============

The die total is within 0.4% of the plan, but fusion is 73% over its
estimate and the top needs a third of its estimate. The buffer rows of fusion
alone hold 2,560 data flops (four rows in each interleave of the 256-bit
fusion and 64-bit choice rows).

After the timing changes the frozen RTL (commit 11da6f9) maps as below. The
placed counts add taps, timing repair and the placement buffers, without a
clock tree or hold buffers. They come from the synthesis and placement
reports of runs 017 (seg_bank), 022 (fusion) and 032 (top).

==========================  =======  =======  ======  ====  =======  ===============
Level                       Planned  Mapped   Flops   ICGs  Placed   Cell area (um2)
==========================  =======  =======  ======  ====  =======  ===============
seg_bank, each              20,000   17,160   3,028   34    20,939   2,887.3
fusion                      18,000   33,413   5,049   69    36,525   4,901.2
havelock_bpu, own cells     12,000   3,959    1,092   10    7,029    818.9
Die (4 banks, fusion, top)  110,000  106,012  18,253  215   127,310  17,269.3
==========================  =======  =======  ======  ====  =======  ===============

``UPDATE_QUEUE_DEPTH`` stays 8. The mapped die total is 3.6% under the plan
and no function was cut or added to move it. The corrected planned sizes are
the mapped counts above, with about 20% more cells once placed.

Floorplan
---------

Utilization is standard-cell area (logic, buffers, clock tree and taps, no
fill or decap) over core area less macro area. It is 56% in both partitions.
The cell areas in the first outline took about 0.13 um2 a cell, plus the
write-back buffers and the SRAM input hold buffers. The outlines in the flow
now follow from the measured areas (below).

========  =====================================  ==========  =========  ===========  =============
Level     Macros (um)                            Macro area  Cell area  Area at 56%  Outline
========  =====================================  ==========  =========  ===========  =============
seg_bank  4 x 16.72 x 84.0                       5,618 um2   2,850 um2  10,707 um2   127 x 84.5 um
fusion    2 x 16.72 x 42.0 and 2 x 33.25 x 46.8  4,516 um2   2,570 um2  9,106 um2    88 x 103.4 um
top       none                                   none        1,600 um2  2,857 um2    88 x 75.6 um
========  =====================================  ==========  =========  ===========  =============

Each first outline is derived from its macros:

* seg_bank is one macro high. 313 rows of 0.27 um give 84.5 um, and the
  width is 4 x 16.72 + 5,089 / 84.5 = 127 um (55.7% at the estimate).
* fusion is as wide as its two fusion macros side by side with a 21.5 um logic
  column between them, 2 x 33.25 + 21.5 = 88 um. Its height is then
  9,106 / 88, rounded to 383 rows, 103.4 um (56.1%).
* the top region is what the middle column leaves below fusion.

The die is the sum of its parts. Its width is two banks, two channels and the
middle column, 127 + 8 + 88 + 8 + 127 = 358 um. Its height is two banks and
one channel, 84.5 + 10 + 84.5 = 179 um, so the die is 358 x 179 um (64,082
um2), 2.0:1. Both channel widths are within the 10 um limit, and macros take
26,990 um2 of the die.

.. code-block:: text

                   north: fetch_*, pred_*
    +--------------+-------------+--------------+
    | u_seg_bank0  |  u_fusion   | u_seg_bank2  |
    |  (MX)        |             |  (R180)      |
    +--------------+             +--------------+
    | u_seg_bank1  +-------------+ u_seg_bank3  |
    |  (R0)        | top region  |  (MY)        |
    |              | H, queue    |              |
    +--------------+-------------+--------------+
    west: scan_*   south: clk, rst_n, update_*, redirect_*

Every bank faces the middle column across one plain channel of 8 um, and the
late-select and index pins of a bank lie on that edge. The bank
orientations put the macros' address and clock pins (near the top of an
unmirrored macro) and the late-select pins of all four banks near the die's
horizontal centre line, where fusion's lower edge and the top region meet.
The 10 um channel between the upper and lower banks carries the scan wiring
from the west pins.

Inside a bank the macros are paired by interleave (T_E and NT_E, then T_O
and NT_O), since each write-back lane holds both halves of a row (run 005).
Each pair faces a logic column that holds its write-back data. The row buffers, late select and port registers sit
in a strip at the edge facing the middle.

In fusion the two fusion macros lie along the south edge under the read
index pins, facing the column between them, and the two choice macros stand
in the north corners (run 020). The fusion macros are upside down (R180 and
MX), so their address, enable and clock pins lie at the column foot beside
the read index, and their read data pins at the column head under the
fusion entries in the band (run 071). The per-set histories and the fusion
unit's tag and row registers are fixed at the column foot in every other
row, and the rows between hold their own logic. The prediction logic fills
the band between the macro pairs, next to the bank pins, and the prediction
registers are fixed in that band beside the late select. In the top region
the queue sits at the south pins and the history and index folding just
below fusion.

========  ================================================  =======
Edge      Ports                                             Pins
========  ================================================  =======
north     ``fetch_*``, ``pred_*``                           93
south     ``clk``, ``rst_n``, ``redirect_*``, ``update_*``  405
west      ``scan_en``, ``scan_in``, ``scan_out``            25
========  ================================================  =======

The 224-bit update bus and the 176-bit redirect bus end in the top region, so
only decoded commands reach the partitions. Their 405 south pins are placed
across the middle column and its channels, 104 um in the first outline and
about 116 um now, or about 0.29 um a pin. The outline is fixed at RTL freeze
from measured areas.

Partition pins
~~~~~~~~~~~~~~

The pin placer orders a partition's pins by their loads, but packs them two
M5 tracks apart. On fusion's south and north edges we keep its order and
spread the pins evenly (run 071):

=====  ==============================================  ====  ==========================
Edge   Span in fusion                                  Pins  Pitch
=====  ==============================================  ====  ==========================
south  column less 2.16 um at each macro, 35.4 to      119   0.243 um, about 5 tracks
       64.4 um
north  between the choice macros less 2.16 um, 18.9    44    1.41 um
       to 80.9 um
=====  ==============================================  ====  ==========================

Fusion's north edge lies 0.27 um (the core margin) below the die's north
edge. The top places every ``pred_*`` pin on the M5 track of the fusion pin
that drives it, so each prediction net is one straight M5 wire across that
margin, and no other layer is needed there. The west and east pins of fusion
and all seg_bank pins keep the placer's two-track spacing.

Outlines from the measured areas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow sizes each partition from its synthesized cell area with a 20%
allowance for taps, repair and hold buffers and the clock tree. The run
records in ``runs/`` give the reasons and the placed results.

========  =============  ====================================  ==========================================
Level     First outline  Outline in the flow                   Change
========  =============  ====================================  ==========================================
seg_bank  127 x 84.5 um  134.352 x 86.4 um                     core inset by one row at the north and
                                                               south edges, so the edge rails get vias
fusion    88 x 103.4 um  99.792 um wide, height from the       at 88 um wide the top region below fusion
                         utilization (138.24 um on the         would have been about 21 um high
                         latest placed netlist)
========  =============  ====================================  ==========================================

The die keeps the arrangement above. By the flow's outline rule it is
2 x (134.352 + 8) + 99.792 = 384.5 um wide and 2 x 86.4 + 10 = 182.8 um high,
about 2.1:1. With fusion 138.24 um high the top region is about 44 um high,
and the top needs 694.4 x 1.2 / 0.56 = 1,488 um2 of it, about 15 um at the
fusion width. The rest holds top-level repeaters.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze (commit 11da6f9) from the partitions'
measured areas at 56%. The figures are those of the top's floorplan
settings and of runs 017, 022 and 032.

============  ==========================  ==========================================
Item          Size (um)                   Derivation
============  ==========================  ==========================================
seg_bank      130.464 x 86.4              measured cell area at 56% beside four
                                          macros one macro high (run 017)
fusion        99.792 x 136.08             width of the macro pair and the index
                                          column, height from 56% (run 022)
Die           376.758 x 183.06 (2.06:1)   2 x (130.464 + 8.0) + 99.792 wide, two
                                          banks and a 9.5 um channel high, on the
                                          site and row grids
Core          376.758 x 182.52            676 rows, 0.27 um from the north and
                                          south edges
Top region    99.792 x 46.4               below fusion; the top's own cells need
                                          14.6 um of its height at 56%
============  ==========================  ==========================================

The channels are 8.02 um (bank column to middle column) and 9.67 um
(upper to lower banks). The port budgets that go with this outline are in
the integration notes.

Single-cycle crossings
----------------------

Every partition port on a cross-partition path is registered on one side,
except the two crossings below, so every other such path is one channel of
wire.

* The late select runs in cycle ``E(m)+1`` from the bank's ``lookup_select``
  registers to the fusion prediction registers and the top's ``H``. The bank
  applies ``h2`` when the row-buffer entry fills and picks by ``A[5]`` at the
  edge that takes the block, so ``lookup_select`` and ``lookup_valid`` leave
  the bank from flops.
* The index runs in the cycle after ``E(m-2)`` from the top's registers to
  the bank SRAM pins. The top keeps ``a2`` with the key applied (reloaded when
  a packet changes the key) and one 8-bit history fold per bank for the next
  read, so ``lookup_index`` is one XOR of two registers and ``lookup_a2`` is a
  register.

The figures below are estimates from the SS library tables (0.63 V, 100 C)
with typical slews and loads, LVT on both paths, 5% OCV on data and unshared
clock, and 30 ps of skew between partitions. SRAM figures rest on the
typical-only fakeram model, derated by 10%. The splits between the levels are
in "Partition port budgets", section Single-cycle crossings.

=====================================================================  =====
Late select (estimate)                                                 ps
=====================================================================  =====
Skew between partitions                                                30
``lookup_select`` register clock-to-Q (SDFHx1)                         95
Bank output buffer, channel and wire to fusion logic (about 50 um)     110
``h1`` and T or NT select, two AO22 levels                             95
Fusion counter select by four segment bits, three levels               140
Entry-slot mask and first taken slot, two levels                       100
Prediction register setup                                              35
Setup uncertainty                                                      30
OCV, 5% of 600 ps of data path plus clock                              30
Total                                                                  665
=====================================================================  =====

The late select now takes about 670 ps and leaves about 400 ps, against 815
ps with the ``h2`` and ``A[5]`` select in the crossing. The ``A[5]`` pick
moves into the cycle that ends at ``E(m)``. ``fetch_addr5`` reaches the bank
with the fetch copies' 680 ps input delay, which leaves 356.6 ps for the
entry and ``A[5]`` selects and the setup of the ``lookup_select`` registers.
The second endpoint is ``H`` through ``lookup_taken``, with about 60 ps of
wire into the top region.
``lookup_taken`` also reaches one bit of bank 0's history fold register, the
only fold bit that the newest history bit enters, through a final select of
two or three mapped cells.

Unplaced at SS the bank registers reach ``lookup_select`` with +142.9 ps in
the bank's 300 ps share (-93.6 ps with the select in the crossing), and
``lookup_hist`` reaches the row-buffer registers with +166.1 ps. The fusion
side does not close yet. On the latest placed fusion netlist ``lookup_hist``
to ``lookup_taken`` had -393.6 ps ("fusion: outline from the measured area"
in ``runs/``).

=====================================================================  =====
Index (estimate)                                                       ps
=====================================================================  =====
Skew between partitions                                                30
Top register clock-to-Q (``a2`` and bank fold, SDFHx1)                 95
One XOR2 of the two registers                                          35
Top output buffer and wire to the bank edge (about 160 um, 3 buffers)  200
Compare with the four buffer-row addresses, XNOR2 and three levels     130
Bank write-enable and data select, two AO22                            95
Wire to the outer macro column (about 50 um, one buffer)               60
SRAM setup (50 ps typical, derated)                                    55
Setup uncertainty                                                      30
OCV, 5% of data path                                                   35
Total                                                                  765
=====================================================================  =====

The index crossing takes about 770 ps and leaves about 300 ps. The top side
lost the three XOR2 levels of the fold (150 ps), and the bank side gained the
compare of the prediction index with the buffer rows, which decides between a
read and a write of a dirty row. The macro address pins take the prediction
index through the address select alone. Unplaced at SS the top's registers
reach the bank index pins in 161 ps (422 ps with the fold in the read cycle)
and ``lookup_a2`` in 121 ps (was 177 ps). The bank side is deeper than this
estimate. On the restructured table unit the worst path from
``lookup_index`` to macro write data had -50 ps in the bank's 586.6 ps share
unplaced, and -178.4 ps placed with repair ("seg_bank: timing repair at
placement" in ``runs/``).

Clocking
--------

There is one clock, ``clk``, with a period of 1066.6 ps in ``func`` and 10 ns
in ``shift``. It is locked 1:1 to the LPDDR5X-7500 command clock, so nothing
in the block is asynchronous. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes, with 5% OCV.

The RTL has no clock gate. Registers carry plain load enables, and synthesis
inserts ASAP7 ICG cells (ICGx2) on enable groups of 8 flops or more, with
their test enable on ``scan_en``. Below 8 flops the clock power saved does not
pay for the extra clock branch. A clock gate in the RTL, modelled with a
latch, gave derived clocks that the simulation of the RTL as Yosys reads it
could race on. The synthesis in section Sizing has 26 ICG cells in each bank,
70 in fusion and 10 in the top.

The clock enters at the south edge centre. A top tree drives the five
partition clock pins and the top's own flops. Each partition's insertion
delay is measured after its clock tree is built, and the top tree balances
the five against its own flops.

In seg_bank the SRAM address pins capture the index crossing, so the SRAMs
count as port registers. The bank therefore balances its SRAM clock pins with
its flops within the port-register window of 5% of the period (53 ps in
``func``) at every corner. The SRAM input hold is met by budgeted buffers
instead of an early SRAM clock. The derated SRAM hold of 55 ps, 8 ps of
uncertainty and an SRAM clock up to 53 ps later than the launching flop's,
less about 42 ps of flop clock-to-Q at FF, leave about 74 ps to add on a short
net. That is two or three ASAP7 hold buffers (HB2 to HB4, 30 to 50 ps each at
FF) on each of about 300 nets a bank, 600 to 900 cells. Fusion drives every
SRAM input from its own flops and no port path ends on its macros, so it may
clock its SRAMs early instead.

Power
-----

The static IR-drop limit is 3% of the supply on each rail, 18.9 mV at
0.63 V. Drops add through the hierarchy, because a partition's grid is fed from
the top mesh. We share the limit as 2.4% for the top (15.1 mV) and 0.6% for
each partition (3.8 mV). The top mesh carries the long distances and the feed,
while a partition's grid spans at most about 140 um.

=====================  =====  ========  ===========
Macro                  mW     Count     mW in die
=====================  =====  ========  ===========
fakeram_256x128        2.0    16        32.0
fakeram_256x64         1.3    2         2.6
fakeram7_64x256        2.2    2         4.4
Total                                   39.0
=====================  =====  ========  ===========

Each bank draws 8.0 mW of macro power and fusion 7.0 mW, besides the logic
power that the workload run gives.

Partitions route signals on M1 to M6 and put their power straps on M5 and M6,
which also reach the macros' M4 pins. The top routes signals on M1 to M7 and
carries a power mesh on M8 and M9, which reaches the partitions' M6 straps
through M7. The top is fed at points on its M9 straps under 16 um pads on a
50 um bump pitch for each rail. On the first outline that came to 7 x 3 = 21
pads a rail. The power-grid script places the feed points from this rule on
the current die, which gives 32 VDD and 28 VSS pads. The static run of the
top mesh (record 050) read 1.12% on VDD and 1.98% on VSS against 2.4%.

Scan and threshold voltage
--------------------------

The design is full scan. Synthesis swaps every flop for its ASAP7 scan twin
(SDFH), and the flow stitches the chains by location after the first global
placement. There are 12 chains, two in each partition and two in the top,
and their top-level ports are on the west edge. A bank chain holds 1,514
flops, a fusion chain 2,525 or 2,524 and a top chain 546, so one full shift
at 100 MHz takes about 25 us. SDFH has only ``QN``, so every chain inverts at
each flop. The macros are not on the chains. The floorplan check traces every
chain from its port, and the scan shift simulation shifts a pattern through
each chain of a netlist (record 041 for seg_bank).

Logic uses RVT and LVT first, and flops are LVT. SLVT is used only where a
path needs it, and on at most 35% of cells: synthesis maps to RVT and LVT,
and timing repair at placement may swap a cell to SLVT. The crossing
estimates above assume LVT. Placed, SLVT is 9.8% of the seg_bank cells
(run 017), 5.2% of fusion's (run 022) and none of the top's (run 032).

Reset and clear walk
--------------------

``rst_n`` is synchronous and active low, and every register uses it directly,
with no synchronizer. It is generated in the ``clk`` domain, and the interface
specification requires a usable first cycle after reset, which a synchronizer
would delay. Its input budget is 50% of the period, which leaves about 470 ps
after setup and uncertainty for a buffered tree across the die.

The macros have no reset. After reset, and on a flush packet, a clear walk
writes every row of all 20 macros with the walk values (T and NT saturated,
choice and fusion weak) and clears the per-set histories, one row a cycle
over 256 cycles. The walk, its timing and what the ports do meanwhile are in
the interface specification, section Reset and clear walk.

Verification
------------

The Python reference model is cycle-accurate at the ports and writes the
expected traces. The SystemVerilog testbench drives the same stimulus and
compares every output in every cycle. The traces are kept in ``tests/cases/``
and are generated by the model in ``model/``.

============  ==========================================================================
Run           Stimulus
============  ==========================================================================
workload      full fetch, updates offered every cycle, a quarter of branches random
loop_one      one-block loop under full fetch with updates offered every cycle
loop_two      two-block loop whose blocks share one parity
redirect      redirects with writes pending, back-to-back redirects, sequential code
config        flush, segment disable, key and training enable between updates of a row
reset         ``rst_n`` falling in mid-traffic, access in the first cycle after it
walk          full fetch and bubbles across the end of the walk, after reset and flush
inflight      several updates of one block and of one set in flight
backpressure  queue full with the sender holding its packet
mixed         all of the above at random rates
============  ==========================================================================

The workload run prints ``FIGURE predictions_per_cycle`` and
``FIGURE updates_per_cycle`` for its measurement window, and gives the
activity for power. The goals are 1.0 predictions and 0.5 updates a cycle,
and the measured figures are in section Reads out of order.

Next to the testbench, the project's own scripts run a scan shift
simulation through every chain of a level's netlist, a four-state
simulation (Icarus) in which no output is unknown after reset, flat timing
across the hierarchy, the static IR drop of the top mesh, a check of the
partition port budgets against the top's wires, and a check of
utilization, channels, SLVT share and clock insertion across levels. A CI
script holds the placed design to the floorplan and scan targets above.
Line and branch coverage of the bench is measured by the sign-off command.
The results are in the verification note and the run records.

RTL freeze
----------

The RTL is frozen at commit 11da6f9 (the last commit that changes
``rtl/``). At that commit the ten bench runs pass, the mutant run catches 29
of 30 with 20 of 20 control, coverage is 670 of 670 lines and 313 of 313
branches, the four-state reset run has no unknown output, and every level
places inside the -53 ps target at SS (runs 017, 022 and 032). The outline
above and the port budgets of the integration notes are fixed with it. A
later RTL change needs a reason from a report, the design review or a
failing test, and names it.

Open items
----------

Every level has been built to GDS from an empty folder and through a full
sign-off run in both modes (run 066). None is signed off. The open items
stand in the sign-off configuration's pending list with their figures, and
in short:

* Timing after routing. Setup at SS misses by 141.5 ps in seg_bank
  (``lookup_index`` into the western SRAMs), 97.7 ps in fusion (``rst_n``
  into the training registers) and 96.9 ps at the top (``rst_n``
  into the banks' ``fetch_valid``). These paths lie inside the partitions
  or start at the reset and scan inputs, so the third cycle held in reserve at the
  fetch and prediction pins (section Prediction pipeline) would not help
  them.
* Routing. seg_bank's eastern macro is crossed by about 930 nets on M6,
  and fusion's column between its macros is crowded at its south end. Both
  need a floorplan change rather than more router passes.
* The ECO stage on the routed database gained 20 ps of setup and most of
  the hold misses in seg_bank, but made its routing worse (run 067), on
  guides that a fault of its global route left stale (record 065, fixed
  since). It stays off until it routes clean.
* Clock balance across the levels (116 ps between the register means of
  the levels in run 064) and the port budgets of the far banks.

SRAM timing rests on the typical-only fakeram models, so every SRAM figure
above is an estimate.
