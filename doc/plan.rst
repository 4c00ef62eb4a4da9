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
0.5. The rules below replaced them. Together they gave 0.515 updates a cycle
and a write fraction of 0.258 on the same workload, and the ones that came
later for timing did not lower the rate until the write data were taken from
buffer state (section Write data from buffer state), which gives 0.509.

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
  buffer rows off that register, and the workload stayed at 0.515. The lag is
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
Updates/cycle       0.262                  0.384    0.509
Write fraction      0.432                  0.276    0.261
Measured by         model and testbench    model    model and testbench
==================  =====================  =======  =====================

The first-rules figure was taken with a window that opened sooner after the
walk. The testbench runs the design at its built depth, so the depth-4
figure is the model's alone (``python3 model/gen_cases.py workload --depth
4``).

The goal is missed on other full-fetch programs. The testbench gives the
figures below at depth 8 (record 102), and the model gives 0.458, 0.409 and
0.442 on the generator's programs with seeds 6, 7 and 11.

==================  ========  ===========  ========  ========
Run                 workload  workload_12  loop_one  loop_two
==================  ========  ===========  ========  ========
Updates/cycle       0.509     0.339        0.216     0.096
==================  ========  ===========  ========  ========

Two causes limit it. Every unit takes its interleave from ``a2``, so the
prediction reads of a loop whose blocks share bit 0 of ``a2`` hold that
interleave of every table, and its updates reach the macros only through
the starvation bound (section Table access rules of the interface
specification). And an update spends about 20 cycles from its send to its
retirement on workload_12 (15 on the workload), where a queue of 8 entries
sustains 0.5 only with 16. The rule changes tried in the model either
lowered the rate on other programs or took the counters from most
predictions (record 102).

Sizing
~~~~~~

``UPDATE_QUEUE_DEPTH`` is the one sizing parameter, and 4 to 8 are accepted.
It stays 8, because depth 4 gives 0.384 updates a cycle and misses the goal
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

The registered reset (commit ce137d7) adds the flops below. Both columns
come from one synthesis session each with today's tools (``make
synth-seg_bank synth-fusion synth-havelock_bpu``), on the RTL of 11da6f9 and
of ce137d7, so the frozen figures differ slightly from the table above. The
other cell counts move by abc's choices, not by the change.

==========================  =================  ===============  ===================
Level                       Mapped             Flops            Cell area (um2)
==========================  =================  ===============  ===================
seg_bank, each              17,160 / 17,082    3,028 / 3,029    2,600.1 / 2,606.3
fusion                      33,413 / 33,455    5,049 / 5,050    4,622.3 / 4,622.9
havelock_bpu, own cells     3,964 / 3,953      1,092 / 1,099    695.8 / 698.1
Die (4 banks, fusion, top)  106,017 / 105,736  18,253 / 18,265  15,718.5 / 15,746.4
==========================  =================  ===============  ===================

Floorplan
---------

Utilization is standard-cell area (logic, buffers, clock tree and taps, no
fill or decap) over core area less macro area. It is 56% in both partitions,
measured on the routed design before fill, since that is what the die
carries. The levels check reads it there (54 to 57%). Each partition's
outline follows from its synthesized cell area, a growth allowance for what
placement, the clock tree and repair add, and the 56% target. The allowance
is the growth measured from the scan netlist to the routed design: 0.20 for
seg_bank (18.0% in run 095) and 0.14 for fusion (14.9% in run 095, which
ended at 58.75% on the earlier allowance of 0.08). fusion's height is
rounded up to 2.16 um, so 0.14 gives 138.24 um and 56.0% on run 095's cell
area, where the neighbouring steps give 57.3% (136.08 um) and 54.7%
(140.4 um). The height stays at 138.24 um while the synthesized area stays
within 4,425 to 4,531 um2, so an RTL change outside that band moves
fusion's outline and the top region with it.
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
horizontal centre line, facing fusion's west and east edges.
The 10 um channel between the upper and lower banks carries the scan wiring
from the west pins.

Inside a bank the macros are paired by interleave, since each write-back
lane holds both halves of a row (run 005). From the west edge they stand
T_E, NT_E, T_O and NT_O. T_E and NT_E face the E column, which holds the E
lane of the table unit alone. T_O and NT_O face the O column, which holds
the O lane, the row buffer with the late select, and the training fields
and other port registers. NT_O stands at the east edge of the core, and
east of it a strip of 1.728 um without rows holds only the pins and their
vias up to M6. We arranged the bank this way in run 070 for these reasons:

* Only the port nets cross NT_O (127 nets on M6 at global route, 11% of
  its free tracks). With the row buffer in a strip of its own east of NT_O,
  1,033 nets crossed it (91%), and the router stalled there (run 045).
* The nets that cross NT_E and T_O are those between the E lane and the
  rest, chiefly its read and write data for the row buffer (about 530 nets,
  47%).
* The E lane is about a third of the placed cell area, so the E column
  takes 34% of the logic width (21.168 um) and the O column the rest
  (40.688 um).

The pins of every port stay on the east edge. The index and the clock take
its top 14 um, level with the macros' address and clock pins. The late
select and the fetch copies take the band below, down to 45% of the
height, and the commands, segment lanes, reset and scan the rest.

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

Fusion's north edge lies 2.43 um below the die's north edge: the core
margin of 0.27 um and a strip of 2.16 um, whose 8 rows hold the buffers
of the ``pred_*`` ports, since the sign-off command counts a port wired
straight to a partition pin as unbuffered (44 ports in run 074). The top
places every ``pred_*`` pin on the M5 track of the fusion pin that drives
it, so each prediction net runs straight down through its buffer. The west and east pins of fusion
and all seg_bank pins keep the placer's two-track spacing.

Outlines from the measured areas
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow sizes each partition from its synthesized cell area with a 20%
allowance for taps, repair and hold buffers and the clock tree. The run
records in ``runs/`` give the reasons and the placed results.

========  =============  ====================================  ==========================================
Level     First outline  Outline in the flow                   Change
========  =============  ====================================  ==========================================
seg_bank  127 x 84.5 um  130.464 x 86.4 um                     core inset by one row at the north and
                                                               south edges, so the edge rails get vias
fusion    88 x 103.4 um  99.792 um wide, height from the       at 88 um wide the top region below fusion
                         utilization (138.24 um on the         would have been about 21 um high
                         latest placed netlist)
========  =============  ====================================  ==========================================

The die keeps the arrangement above, at the outline fixed at RTL freeze
(below). The top needs 694.4 x 1.2 / 0.56 = 1,488 um2 of the top region,
about 15 um at the fusion width, and the rest holds top-level repeaters.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The die outline is fixed at RTL freeze (commit 11da6f9) at 376.758 x 183.06
um, 68,969.3 um2. The top's floorplan takes the die width as a setting, and
the channels between the bank columns and the middle column take what the
partitions leave, so a partition that narrows widens the channels and not
the die. Run 095's die came out 375.894 um wide, because its width was then
the sum of the banks, the middle column and fixed channels of 7.58 um, and
the bank had narrowed to 130.464 um.

============  ==========================  ==========================================
Item          Size (um)                   Derivation
============  ==========================  ==========================================
seg_bank      130.464 x 86.4              synthesized cell area with 0.20 growth at
                                          56% beside four macros one macro high
fusion        99.792 x 138.24             width of the macro pair and the index
                                          column, height from 0.14 growth at 56%
Die           376.758 x 183.06 (2.06:1)   fixed width, two banks and a 9.72 um
                                          channel high, on the site and row grids
Core          376.758 x 182.52            676 rows, 0.27 um from the north and
                                          south edges
Top region    99.792 x 42.1               below fusion and the 2.16 um pred_* row
                                          strip; the top's own cells need 14.6 um
                                          of its height at 56%
============  ==========================  ==========================================

The bank-to-middle channels are (376.758 - 99.792 - 2 x 130.464) / 2 =
8.01 um before each block moves onto the top's M4 and M5 tracks, which
shifts it toward the middle of the die by less than one pitch, and the
floorplan stops if a channel would exceed 10 um. The upper-to-lower bank
channel is 9.72 um. fusion's south edge lies at 42.4 um, about 49 um below
the die's centre line, so the banks' late-select pins and fusion's lower
edge meet across the bank-to-middle channels and not on the centre line.
The port budgets that go with this outline are in the integration notes.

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
Bank write enable, two AO22                                            95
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
index through the address select alone, and the write data takes none of it
(section Write data from buffer state). Unplaced at SS the top's registers
reach the bank index pins in 161 ps (422 ps with the fold in the read cycle)
and ``lookup_a2`` in 121 ps (was 177 ps). The bank side is deeper than this
estimate. On the restructured table unit the worst path from
``lookup_index`` to macro write data had -50 ps in the bank's 586.6 ps share
unplaced, and -178.4 ps placed with repair ("seg_bank: timing repair at
placement" in ``runs/``).

Write data from buffer state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to run 091 a prediction that met a dirty buffer row wrote that row in
place of its read, and the row buffer loaded the written data. The
prediction index then chose, in the cycle in which it crossed from the top,
which buffer row drove the 256 write-data pins of the macro and the
row-buffer registers behind it. That cone set the worst path of both
partitions in run 091: ``lookup_set[1]`` through the per-set history, the
fold into ``f_index``, the buffer-row compares and the write-data select into
``u_fusion_odd.u_macro/wd_in[57]`` in fusion (-68.3 ps at SS, 865
endpoints), and ``lookup_index[2]`` through the compare into
``u_row_buffer.written[15]`` in seg_bank (-21.6 ps, 125 endpoints). It also
set seg_bank's SRAM clock 30 ps late for the index path, which left each
write-data pin short of the macro's hold. Run 091's bank carries 3,389
HB4xp67 hold cells for it, about 6.3 points of utilization.

The write data now comes from buffer state alone:

* The macro write data of an interleave is always the lowest-numbered row
  that is trained and dirty, whether the write is an idle write, a
  displacement write or a prediction write. A prediction writes its row only
  when it is that row, so the prediction index reaches only the write
  enable, the address select and registers.
* A prediction that meets a dirty buffer row takes its counters from that
  row on the read side. The compare is registered (one bit for each buffer
  row of each interleave), and in the fill cycle the row buffer selects the
  buffer row's data in place of the macro's read data. The data are the
  row's as they stand after the prediction's edge, so a held row that trains
  at that edge gives its trained counters. The interface specification,
  section Table access rules, states the rule.
* A dirty row that a prediction meets and does not write stays dirty and is
  written by rule 4 in a later idle cycle of its interleave, or by a
  displacement.

The 128-bit ``written`` register of the bank row buffer and the 320 hold
registers of the fusion row buffer are no longer needed, and each table unit
gains eight compare registers. On the workload the model gives 0.509 updates
a cycle at depth 8 (0.515 before), with a write fraction of 0.261.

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

The clock enters at the south edge centre. The top's own flops sit behind
a chain of 14 BUFx16f buffers at the clock pin and a tree below it. Each
partition clock pin has a buffer of its own beside it, which taps the chain
where the pin leads the top's flops by the partition's own insertion at SS
and at FF. That insertion is the mean register arrival from an ideal edge
at the partition's ``clk`` pin, on its extracted wires. The partition's
views stage writes it beside each timing model, since the model gives only
the earliest and latest register.

=========  ==================  ==================
Level      Insertion SS (ps)   Insertion FF (ps)
=========  ==================  ==================
seg_bank   262.4               169.8
fusion     265.2               169.2
=========  ==================  ==================

From run 101 (record 100) both partitions build their trees from SLVT
BUFx12f, since every port path of a partition is timed from the register
at the mean arrival, late derated at that reference and early derated at
the capture, and so pays about a tenth of the insertion. With the SLVT
trees the views give 204.0 and 209.9 ps at SS for seg_bank and fusion.
Their buffers draw more current: seg_bank's worst drop, at a delay buffer
of its tree, is 0.60032% against the partition's 0.6% in run 101. Each
partition pin's feed buffer also takes the size, among six, that brings
the pin nearest its target, and the feeds are placed once more after the
repair that follows the tree.

About a third of a partition's insertion is RC delay of long clock wires,
which is the same at both corners, so its insertion grows 1.55 times from
FF to SS. LVT buffers grow 1.65 to 1.8 times, and with an LVT chain and
tree a tap could meet the lead at one corner only. The top's chain and tree
therefore use SLVT buffers, which grow about 1.54 times.

The register means of the six level instances (the top and the five
partition copies) must lie within 30 ps of each other at SS and at FF,
which is the skew that the port budgets hold in their wire shares. Note
that the clock path that a top flop and a partition flop do not share
cannot be shorter than the partition's insertion and its feed, about
300 ps at SS, so a crossing between them carries about 30 ps of OCV.

The SRAM address pins capture the index crossing in seg_bank, and the
``f_index`` path from ``lookup_set`` in fusion, so the SRAMs count as port
registers. Each level therefore balances its SRAM clock pins with its flops
within the port-register window of 5% of the period (53 ps in ``func``) at
every corner. Up to run 091 seg_bank set its pins 30 ps after the registers'
mean, so that the index crossing gained that time, and met the SRAM input
hold with delay cells (3,389 in run 091, counted in record 084). Section
Clock groups replaces that.

Each SRAM clock pin hangs on the register tree by a buffer of its own, fed
from the tree level that brings the pin nearest the register mean. A level
can set another target for a macro master (``cts_hung_offsets`` in its
settings, in ps ahead of the mean). A negative figure clocks the SRAMs
after the flops, which gives the index path into them more time at the cost
of their input hold.

Clock groups
~~~~~~~~~~~~

With the write data taken from buffer state (section Write data from buffer
state), every write-data pin is driven through a four-way select by a
buffer-row data register, or by the walk's clear value, all on the register
tree. The SRAM hold (50 ps in the fakeram model, 55 ps with the 10% derate),
8 ps of hold uncertainty and OCV are then met by clock-to-Q and the select
alone as long as the SRAM clock pins do not stand after the registers'
mean. seg_bank's pins therefore aim at the mean (``cts_hung_offsets`` 0),
where up to run 091 they aimed 30 ps after it for the index path. That path
now ends only on the address and write-enable pins. No register is clocked
apart from the tree.

=========  ===================  =========================  ====================
Level      Group                Target                     Reason
=========  ===================  =========================  ====================
seg_bank   registers            mean                       port budgets
seg_bank   SRAM clock pins      mean                       write-data hold
fusion     registers            mean                       port budgets
fusion     SRAM clock pins      mean                       write-data hold
=========  ===================  =========================  ====================

The tree builder balances the ungated registers against the branches
behind clock gates with a chain of delay buffers, and on seg_bank it left
the ungated ones, the port registers among them, 39.5 ps late at SS. The
bank takes buffers of that chain out while that brings the two groups'
means nearer (``cts_trim_ungated``, record 094). In seg_bank the four SRAM
buffers hang from one feed buffer at their centre
(``cts_shared_macro_feed``), so that the tree net that feeds them carries
one wire. Tapped one by one from the trunk, they raised the register spread
at the tree from 53.9 to 66.4 ps (record 092). The pins' measured offsets
from the mean at SS and FF, and the setup and hold on each side, are in
records 092 and 094 and the sign-off runs after them. A later
change of the target must keep the write-data pins' hold without delay cells.

Wire parasitics before routing
------------------------------

Placement, the clock tree, global route and the ECO time the design on
estimated wires, and sign-off times it on the wires that OpenRCX extracts
from the routed layout with the kit's rules. The kit's per-layer values
(setRC.tcl) were fitted on other designs, so we fitted our own on fusion's
routed database of run 091 (record 093). For each net we took the routed length on every
layer and the via count on every cut layer from the database, and its total
resistance and capacitance from the extracted SPEF. A least squares fit over
the 39,055 signal nets gives the values below, which flow/common/layer_rc.tcl
sets after the kit's file in every stage.

The extractor's resistance is a fixed value per layer and per via. The fit
leaves 0.2% rms on the nets' totals, and seg_bank gives the same ratios to
within 0.01, so the resistance column holds for every level. Capacitance
depends on the neighbours, so its fit leaves 14% rms per net. The M2 and M3
figures agree between fusion and seg_bank, but M4 to M6 differ by up to 15%
(seg_bank reads 1.01, 0.96 and 1.07).

Fusion, run 091, every signal net (R in ohm/um, C in fF/um):

===== ====== ========= ====== ========= ===== ====== ========= =====
Layer Nets   Length um Kit R  Extracted Ratio Kit C  Extracted Ratio
===== ====== ========= ====== ========= ===== ====== ========= =====
M2    37,792    50,021  46.23     29.96  0.65  0.185     0.192  1.04
M3    37,308   105,954  36.33     31.35  0.86  0.154     0.177  1.15
M4    12,109    64,692  20.31     18.00  0.89  0.189     0.202  1.07
M5     3,718    49,951  19.30     18.98  0.98  0.172     0.191  1.11
M6     1,174    11,241  11.86     11.88  1.00  0.176     0.165  0.93
===== ====== ========= ====== ========= ===== ====== ========= =====

M1 carries no routed signal wire (pins are reached by V1 from M2), so it
keeps the kit's value. Via resistance per cut, fitted with the layers, is
within 4% of the kit's: V1 17.4, V2 17.7, V3 17.8, V4 12.2 and V5 12.2 ohm,
against 17.2, 17.2, 17.2, 11.8 and 11.8.

The nets of the paths to the 200 worst setup endpoints at SS (982 nets,
17,041 um) have the same resistance, but 65% of their capacitance is
coupling, against 59% for all nets, and they read heavier:

===== =============== ============ ========== ================
Layer C ratio, fusion Worst paths  Clock nets seg_bank, all
===== =============== ============ ========== ================
M2    1.04            1.02         1.07       1.05
M3    1.15            1.19         1.11       1.15
M4    1.07            1.08         0.97       1.01
M5    1.11            1.31         1.05       0.96
M6    0.93            0.78 (1)     1.53 (2)   1.07
===== =============== ============ ========== ================

(1) 107 nets, 1,142 um. (2) 10 nets, 37 um.

Per net, the global route's estimate with the kit's values is 3% heavier
than the extraction in capacitance over all signal nets, but 10% lighter on
the worst paths (extracted over estimated, 1.107), whose extracted
capacitance per routed micron is 15% above the kit's. With layer_rc.tcl the
worst-path nets read 1.02 in capacitance and 1.07 in resistance, and all
signal nets 0.89 and 1.00, so the average net is now estimated 11% heavy.
The placement estimate with the kit's signal values is light in both,
since it has no vias. Over every signal net the extraction reads 1.14 times
its capacitance and 1.39 times its resistance, and the corrected
set_wire_rc -signal takes those ratios.

Clock wires keep set_wire_rc -clock -layer M5. The placement estimate uses
the clock value on 234 of the 710 clock nets, and on those the M5 figure is
within 4% of the extracted resistance and 8% of the capacitance, where the
kit's clock value would double the resistance. The other 476 (mostly leaf
nets) get the signal value.

The stages before routing also read the SDC only once the wires have
estimated parasitics (the clock tree and global route stages, as the ECO
and final stages already did), since the port delays count from the
register at the mean clock arrival when the SDC is read. Read before, on
run 091's fusion, that register stood 25.7 ps early on one worst path, and
of the 41.3 ps between the global route's -27.0 ps and sign-off's -68.3 ps,
23.7 ps came from that order and 5.7 ps from the layer values (record 093).

Power
-----

The static IR-drop limit is 3% of the supply on each rail, 18.9 mV at
0.63 V. A partition's grid is fed from the top mesh, so along any path from a
pad to a cell the top's drop and one partition's drop add. We share the limit
as 2.4% for the top (15.1 mV) and 0.6% for each partition (3.8 mV), which
make up exactly the 3%, and the sign-off limits of the three levels hold the
same shares. The top mesh carries the long distances and the feed, while a
partition's grid spans at most about 140 um.

=====================  =====  ========  ===========
Macro                  mW     Count     mW in die
=====================  =====  ========  ===========
fakeram_256x128        2.0    16        32.0
fakeram_256x64         1.3    2         2.6
fakeram7_64x256        2.2    2         4.4
Total                                   39.0
=====================  =====  ========  ===========

Each bank draws 8.0 mW of macro power and fusion 7.0 mW, besides the logic
power that the workload run gives. The top's own IR check takes these macro
figures and a vectorless estimate of each partition's logic at SS, 163.5 mW
for the five partitions of run 066. Sign-off takes every partition copy at
the power of its own sign-off run, 121.4 mW in all.

Partitions route signals on M1 to M6 and put their power straps on M5 and M6,
which also reach the macros' M4 pins. The top routes signals on M1 to M7 and
carries a power mesh on M8 and M9, which reaches the partitions' M6 straps
through M7.

The top is fed by 16 um pads on a 50 um bump pitch for each rail. The pads
stand on a checkerboard of 15 columns 25 um apart and 4 rows 50 um apart,
centred on the die, with VDD and VSS taking turns along every row and
column, which gives 30 pads a rail. Both rails are fed alike:

* The M8 and M9 straps (1.6 um) repeat every 10 um, five times in a bump
  pitch. They are phased to the pads so that every pad covers two straps of
  its rail on each layer, 2.5 and 7.5 um from its centre.
* A pad feeds its rail at the four crossings of those straps under it,
  where the V8 arrays take the current down, 120 points a rail.
  ``make feeds-havelock_bpu`` writes them from the power grid into the
  sign-off configuration, and the own IR check reads the same file.
* M7 carries its straps in VSS-VDD pairs 1.6 um apart on a 10.8 um pitch,
  with one pair in each channel beside fusion, so that the top's rows
  reach both rails equally far.

Against the top's 2.4%, the own check of run 072 reads 1.48% on both rails
at the requirements' macro powers, and sign-off 1.17% at the partitions'
own powers. Run 066, with one feed point on the centre line of each pad,
read 4.27% and 3.15% on VSS (record 072).

Scan and threshold voltage
--------------------------

The design is full scan. Synthesis swaps every flop for its ASAP7 scan twin
(SDFH), and the flow stitches the chains by location. In the partitions the
chains are stitched on the final global placement, so that the links do not
pull it, and the registers of each clock net stay together on a chain: a
chain step between two clock gates carries their skew into the shift path,
and in run 091 such steps held 1,652 of fusion's 2,784 hold cells at global
route (record 094). The top stitches its chains after its first global
placement. There are 12 chains, two in each partition and two in the top,
and their top-level ports are on the west edge. The length and polarity
of each chain, as the scan shift simulation finds them on the final
netlists, are given in "Havelock-BPU integration notes", section Scan. The
top's shift simulation of 2,800 cycles covers the longest chain with its
64-bit margin. SDFH has only ``QN``, so every chain inverts at each
flop. The macros are not on the chains. The floorplan check traces every
chain from its port, and the scan shift simulation shifts a pattern through
each chain of a netlist (record 041 for seg_bank).

The scan data ports are timed in the shift mode only, at its 10 ns period.
In the func mode ``scan_en`` holds every scan flop on its functional input
and ``scan_out`` carries nothing that is read, so the func SDCs take setup
off ``scan_in`` and ``scan_out`` at every level. Hold stays in both modes.
The alternative, a pipeline flop beside each partition's scan pins, would
only move a wire across the die into a shift cycle that has ten times the
time it needs. ``make scan-proof`` proves the exception on the final
netlists: flattened to the cells' Liberty functions with ``scan_en`` tied
to 0, no logic reads ``scan_in`` and, at the top, a partition's ``scan_out``
drives only the top's ``scan_out`` ports. In run 066 the scan ports gave
the flat worst path (``scan_in[4]`` into ``u_seg_bank2``, -217.7 ps at SS)
and the top's output miss on ``scan_out[5]`` (-36.8 ps).

Logic uses RVT and LVT first, and flops are LVT. SLVT is used only where a
path needs it, and on at most 35% of cells: synthesis maps to RVT and LVT,
and timing repair at placement may swap a cell to SLVT. The crossing
estimates above assume LVT. Placed, SLVT is 9.8% of the seg_bank cells
(run 017), 5.2% of fusion's (run 022) and none of the top's (run 032).

Reset and clear walk
--------------------

``rst_n`` is synchronous and active low. It is generated in the ``clk``
domain, so it needs no synchronizer, but it passes two register stages before
it resets any logic:

* Six pin registers stand beside the pin at the top. Each of the five
  partitions' ``rst_n`` pins is driven by one of them, and the sixth feeds
  the top's own logic. They are kept apart through synthesis, so that each
  drives a single net. The top's placement script does not yet fix them
  beside the pin, and no placement has run with them.
* Each partition loads its ``rst_n`` pin into an entry register and resets
  all its other registers from it. The top's own logic has an entry register
  of the same kind behind its pin register, so every level enters and leaves
  reset at the same edge.
* The pin and entry registers have no reset of their own and load at every
  edge, since a reset of the registers that carry the reset would hold the
  block in reset or cut its reset edges short.

The block then behaves exactly as if ``rst_n`` arrived two cycles later. The
interface specification (section Reset and clear walk) counts every reset
rule from these *reset edges*, and a port accepts no transfer at a reset
edge, as before. The cost is seven scan flops in the top and one in each
of the five partition copies.

Until RTL freeze every register took ``rst_n`` from the pin in the cycle in
which it was sampled. Half the period stayed outside the pin and 200 ps went
to top wire, so each partition had about 300 ps to spread the reset over
3,000 to 5,000 flops. That was the worst setup path of fusion and of the top
in run 066 (section RTL freeze). The budgets are now:

==========================================  ===================  ==============================
Path                                        Outside (ps)         Left to the path (ps)
==========================================  ===================  ==============================
Pin to the six pin registers                533.3 (half period)  503.3 for a few um of wire
                                                                 and the register setup
Pin register to a partition's ``rst_n``     380 (register 150,   656.6 to the entry register
                                            wire 200, skew 30)
Entry register to the level's registers     none                 1,036.6, a full cycle for the
                                                                 buffer tree
==========================================  ===================  ==============================

The partition pin is a registered crossing like every other, with the budget
of "Partition port budgets" (section Registered crossings). The fetch take
and the redirect into fusion are gated by the top's entry register, so they
no longer wait for the pin. They still wait for ``redirect_valid``, whose
530 ps at the pin is within 3.3 ps of the reset pin's half period, so their
partition input delays (783.3 and 733.3 ps) stay as they are. An OpenSTA
probe of the routed and extracted top of run 066 at SS puts the take into
``u_seg_bank0/fetch_valid`` at -92.0 ps from ``redirect_valid`` against
-99.8 ps from ``rst_n`` (the sign-off's own figure for ``rst_n`` is
-96.9 ps), and banks 1 to 3 at -42.6, -74.1 and -36.9 ps from
``redirect_valid``. The registered reset therefore gains only about 8 ps on
that path, which needs a remedy of its own (section Open items). Its gain is
fusion's reset path and the reset trees of every level.

The change is a port protocol change as well. Every port counts its
transfers from reset edges, two edges after ``rst_n``, where at RTL freeze
it counted them from ``rst_n`` at the edge itself. The logic on the other
side of each port has to follow (integration notes, section Clock and
reset).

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
workload_12   the same on the generator's program with seed 12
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

The workload, workload_12, loop_one and loop_two runs print ``FIGURE
predictions_per_cycle`` and ``FIGURE updates_per_cycle`` for their
measurement windows, and the workload run gives the activity for power.
The goals are 1.0 predictions and 0.5 updates a cycle on the workload and
on the slowest of these runs, and the measured figures are in section
Reads out of order.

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

The RTL is frozen at commit 11da6f9. At that commit the ten bench runs pass, the mutant run catches 29
of 30 with 20 of 20 control, coverage is 670 of 670 lines and 313 of 313
branches, the four-state reset run has no unknown output, and every level
places inside the -53 ps target at SS (runs 017, 022 and 032). The outline
above and the port budgets of the integration notes are fixed with it. A
later RTL change needs a reason from a report, the design review or a
failing test, and names it.

Changes after the freeze:

* Registered reset (section Reset and clear walk). The sign-off report of
  run 066 (record "First make signoff from an empty build") has ``rst_n``
  as the worst setup path at SS of fusion, -97.7 ps into the training
  registers, and of the top, -96.9 ps to ``u_seg_bank0/fetch_valid``, whose
  take waited for ``rst_n``. The reset now passes a pin register at the top
  and an entry register in each level, which adds twelve scan flops to the
  die. It is a port protocol change: every reset rule of the interface
  specification now counts from reset edges, two edges after ``rst_n`` is
  sampled. The pins, the outline and every port budget except those of
  ``rst_n`` stay as frozen. The top's ``fetch_valid`` path gains only about
  8 ps, because the take still waits for ``redirect_valid`` (section Reset
  and clear walk).

* Write data from buffer state (section Write data from buffer state). The
  sign-off reports of run 091 have the prediction index into the macro write
  data and the bank's ``written`` register as the worst paths of fusion
  (-68.3 ps) and seg_bank (-21.6 ps), and record 084 counts 3,389 hold cells
  on seg_bank's write-data pins. A prediction that meets a dirty buffer row
  now takes it on the read side, and writes it only when it is the
  interleave's next write. It is a behaviour change at the ports: such a
  prediction sees the row as it stands after its edge, and the write of a
  row that a prediction meets can come later. The pins, the outline and the
  port budgets stay as frozen.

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
  them. The registered reset removes both ``rst_n`` paths, but it has not
  been placed or routed yet. The take into ``u_seg_bank0/fetch_valid``
  starts from ``redirect_valid`` instead, at -92.0 ps on the routed top of
  run 066, and needs a remedy of its own. On the lane floorplan (run 070)
  seg_bank's global route reads -14.8 ps, with every macro pin meeting
  setup.
* SRAM input hold in seg_bank. With the SRAM clock pins late, hold at the
  macro inputs misses by 48.0 ps at FF at global route despite about 2,800
  hold buffers, and the E macros stand 56 to 57 ps after the mean, outside
  the window (run 070). The clock-tree script moves a held buffer only up
  the tree, in steps of about 50 ps, so it cannot set them between.
* Routing. fusion's column between its macros is crowded at its south
  end and needs a floorplan change rather than more router passes.
  seg_bank's eastern macro, crossed by 1,033 nets on M6 before, is crossed
  by 127 on the lane floorplan, and the bank routes without a violation
  (run 070).
* The ECO stage runs on every level and routes again only the nets whose
  pins its edits changed or moved, and every other net keeps its wires
  (record 097). On run 095's routed databases it left routing and slew
  clean at all three levels and took fusion from -12.7 to -9.9 ps of setup
  with hold met. seg_bank's output and setup misses fell from -30.0 and
  -19.9 ps (after the whole-route ECO) to -26.8 and -11.8 ps, and its hold
  miss moved from -9.1 ps on ``lookup_valid`` to -5.8 ps on write-data pins,
  which the stage's own extraction read as met. The detailed router still
  mends kept wires where new cells meet them, which on seg_bank lengthened
  branches of scan-enable trees past the slew limit, so seg_bank's ECO
  repairs slew and hold only.
* The register means of the six level instances lie within 10.5 ps at SS
  and 13.8 ps at FF on the top rebuilt over run 066's partitions (run 073),
  but 30 of the 161 port groups still miss their budgets, most of them the
  far banks' ``fetch_valid``.

SRAM timing rests on the typical-only fakeram models, so every SRAM figure
above is an estimate.
