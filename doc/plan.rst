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
sequencer. The die carries about 110,000 placed cells (4 x 20,000 + 18,000 +
12,000) and 20 macros.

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
(O), each with its own port. The macros are single-port and have no write
mask, so an update reads its row, trains it and writes it back. Under full
fetch a prediction read takes one interleave of every table each cycle, and
the interleave split leaves the other one to updates. In all, 20 macros hold
589,824 bits (72 KB) of counters.

Prediction pipeline
-------------------

Block *m* is the *m*-th fetch taken, at edge ``E(m)``, in the notation of the
interface specification, section Fetch and prediction. Its tables are read
with the address of block *m-2*, so the whole SRAM access lies before the
fetch address of block *m* arrives.

=============  ===============  ==================================================
Cycle          Where            Work for block *m*
=============  ===============  ==================================================
E(m-2)+1       top to units     ``a2``, ``set``, ``f_index`` and ``bank_index``
                                formed from block *m-2* and ``H`` through block
                                *m-3*, driven to the SRAM address pins (index
                                crossing)
E(m-2)+2       banks, fusion    SRAM access, upper counter bits load the row-buffer
                                entry of block *m* at the end of the cycle
E(m)           pins             fetch address arrives and is registered
E(m)+1         banks            late select by ``h2`` and ``A[5]``, 32 candidate
                                bits a bank to fusion (late-select crossing)
E(m)+1         fusion           ``h1`` resolved, T or NT picked by the choice
                                counter, fusion counter selected by the four
                                segment bits, slots below ``A[4:2]`` masked, first
                                taken slot found, prediction registers and ``H``
                                load at the end of the cycle
E(m)+2         fusion           ``pred_*`` driven
=============  ===============  ==================================================

The prediction leaves two cycles after the fetch address arrives. The third
cycle that the requirements allow is kept in reserve for a register stage at
the fetch or prediction pins, should their budgets not close. The history loop
cannot use it, because a block's history bit is the ``h1`` of the next block
in the following cycle.

Because ``E(m)`` is at least ``E(m-2)+2``, an entry is always filled before
its block is predicted, with or without bubbles. Two entries (even and odd
blocks) are needed because block *m+1* can fill its entry in the cycle in
which block *m* is predicted from the other one. The SRAM read is not
critical. The typical model gives 218 ps from clock to data (240 ps derated),
and the farthest macro is about 110 um from the row buffers.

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
Update queue.

The per-set history of the update's set shifts when the command arrives in
fusion, in the order in which updates were accepted. It does not wait for
table training, which finishes out of order.

Reads out of order
~~~~~~~~~~~~~~~~~~

Under full fetch every table unit has one free interleave a cycle, and which
one is free is random with respect to the rows that the queued updates need.
A unit that served updates in order would give the head its interleave in
about half the cycles, and each update would wait for the slowest of six
units. That stays below one update per two cycles even with no writes.

Each unit therefore serves the oldest pending update that can act in the free
interleave. Updates to one row stay in order and share one read and one write
through the write-back buffer. Each interleave has two write-back rows, a row
that did not change is not written, and fusion reads its rows before the bank
results return. The rules are in the interface specification, section Table
access rules.

With random interleaves, a model of these rules gives about 0.57 updates a
cycle at depth 8 when a quarter of the accesses write, 0.48 when half write,
and 0.46 at depth 4. These are estimates from a model of the rules, not
measurements, and the workload figure of the testbench replaces them.

Sizing
~~~~~~

``UPDATE_QUEUE_DEPTH`` is the one sizing parameter. It is 8 as planned, and 4
to 8 are accepted. A queue entry holds about 95 bits once decoded (four bank
indices of 9 bits, ``a2``, ``f_index``, set, selects, four 8-bit masks and a
packet flag), so each entry costs about 35 um2 of scan flops and about 47 um2
with its muxes.

=====================================  =========================  =========================
Figure                                 Depth 4                    Depth 8
=====================================  =========================  =========================
Updates a cycle, model estimate        0.46                       0.57
Updates a cycle, workload run          pending first synthesis    pending first synthesis
Queue cell area, estimate              190 um2                    380 um2
Top cells, measured                    pending first synthesis    pending first synthesis
Top cell area, measured                pending first synthesis    pending first synthesis
=====================================  =========================  =========================

The depth-4 rate comes from the reference model on the workload's stimulus,
since the testbench runs the design at its built depth. We keep 8 unless the
workload shows that a smaller depth still sustains 0.5 updates a cycle.

Floorplan
---------

Utilization is standard-cell area (logic, buffers, clock tree and taps, no
fill or decap) over core area less macro area. It is 56% in both partitions.
Cell areas below take about 0.13 um2 a cell, plus the write-back buffers and
the SRAM input hold buffers, and are estimates until first synthesis.

========  =====================================  ==========  =========  ===========  =============
Level     Macros (um)                            Macro area  Cell area  Area at 56%  Outline
========  =====================================  ==========  =========  ===========  =============
seg_bank  4 x 16.72 x 84.0                       5,618 um2   2,850 um2  10,707 um2   127 x 84.5 um
fusion    2 x 16.72 x 42.0 and 2 x 33.25 x 46.8  4,516 um2   2,570 um2  9,106 um2    88 x 103.4 um
top       none                                   none        1,600 um2  2,857 um2    88 x 75.6 um
========  =====================================  ==========  =========  ===========  =============

Each outline is derived from its macros:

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

Inside a bank the macro order from the outer edge is T_E, T_O, NT_E, NT_O.
Each E and O pair faces a logic column between them, which holds that
table's write-back data. The row buffers, late select and port registers sit
in a strip at the edge facing the middle.

In fusion the two fusion macros lie along the north edge, facing the 21.5 um
column between them, and the two choice macros lie below them at the sides.
The prediction logic fills the lower middle, next to the bank pins and to
``H`` in the top region, and the prediction registers drive the north pins in
a cycle of their own. In the top region the queue sits at the south pins and
the history and index folding just below fusion.

The top region is 6,650 um2, and the top's estimate needs 2,857 um2 of it at
56%. The die height is set by the banks and the middle column width by the
fusion macros, so this slack can only be given back by a narrower fusion
partition (see Open items). It holds the top-level repeaters meanwhile.

========  ================================================  =======
Edge      Ports                                             Pins
========  ================================================  =======
north     ``fetch_*``, ``pred_*``                           93
south     ``clk``, ``rst_n``, ``redirect_*``, ``update_*``  405
west      ``scan_en``, ``scan_in``, ``scan_out``            25
========  ================================================  =======

The 224-bit update bus and the 176-bit redirect bus end in the top region, so
only decoded commands reach the partitions. Their 405 south pins are placed
across the middle column and its channels (104 um), about 0.26 um a pin or
one pin every five M5 tracks. The outline is fixed at RTL freeze from
measured areas.

Single-cycle crossings
----------------------

Every partition port on a cross-partition path is registered on one side,
except the two crossings below, so every other such path is one channel of
wire. The two crossings are the late select (bank row-buffer and select
registers to the fusion prediction registers and the top's ``H``) and the
index (top registers to the bank SRAM address pins).

The budgets below come from the SS library tables (0.63 V, 100 C) with
typical slews and loads, LVT on both paths, 5% OCV on data and unshared clock,
and 30 ps of skew between partitions. SRAM figures rest on the typical-only
fakeram model, derated by 10%, and are estimates.

=====================================================================  =====
Late select                                                            ps
=====================================================================  =====
Skew between partitions                                                30
Select register clock-to-Q (``A[5]``, ``h2``, SDFHx1)                   95
Select fan-out from duplicated registers, one buffer level             45
Bank late select, two AO22 levels                                      95
Bank output buffer, channel and wire to fusion logic (about 50 um)     110
``h1`` and T or NT select, two AO22 levels                             95
Fusion counter select by four segment bits, three levels               140
Entry-slot mask and first taken slot, two levels                       100
Prediction register setup                                              35
Setup uncertainty                                                      30
OCV, 5% of 680 ps of data path plus clock                              40
Total                                                                  815
=====================================================================  =====

The late select takes about 800 ps of the 1,067 ps period and leaves about
250 ps. The first split gives seg_bank 300 ps from its clock pin to
``lookup_select`` and fusion 420 ps from ``lookup_select`` to its registers,
which leaves 95 ps for skew and the channel. The second endpoint, ``H``
through ``lookup_taken``, replaces the first-taken search by an OR of the
taken mask and adds about 60 ps of wire into the top region, which still
closes.

=====================================================================  =====
Index                                                                  ps
=====================================================================  =====
Skew between partitions                                                30
Top register clock-to-Q (SDFHx1)                                       95
Fold of history segment, address and key, three XOR2 levels            150
Top output buffer and wire to the bank edge (about 160 um, 3 buffers)  200
Bank address select (prediction, update, write-back, walk), two AO22   95
Wire to the outer macro column (about 50 um, one buffer)               60
SRAM address setup (50 ps typical, derated)                            55
Setup uncertainty                                                      30
OCV, 5% of data path                                                   30
Total                                                                  745
=====================================================================  =====

The index crossing takes about 750 ps and leaves about 320 ps. The first split
gives the top 300 ps to its ``lookup_index`` port, 150 ps to top-level wire,
and seg_bank 265 ps from ``lookup_index`` to the address pins including setup.
The budgets go into the partition constraints at RTL freeze.

Clocking
--------

There is one clock, ``clk``, with a period of 1066.6 ps in ``func`` and 10 ns
in ``shift``. It is locked 1:1 to the LPDDR5X-7500 command clock, so nothing
in the block is asynchronous. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes, with 5% OCV. Clock gates are ASAP7 ICG cells with their
test enable on ``scan_en``.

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
FF) on each of about 300 nets a bank, 600 to 900 cells, which the cell
estimate includes. Fusion drives every SRAM input from its own flops and no
port path ends on its macros, so it may clock its SRAMs early instead.

Power
-----

The static IR-drop limit is 3% of the supply on each rail, 18.9 mV at
0.63 V. Drops add through the hierarchy, because a partition's grid is fed from
the top mesh. We share the limit as 2.4% for the top (15.1 mV) and 0.6% for
each partition (3.8 mV). The top mesh carries the long distances and the feed,
while a partition's grid spans at most 127 um.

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
50 um bump pitch for each rail, 7 x 3 = 21 pads a rail over the die. The
power-grid script places the feed points from this rule.

Scan and threshold voltage
--------------------------

The design is full scan. ASAP7 scan flops (SDFH) are swapped in after
synthesis and stitched by placement. There are 12 chains, two in each
partition and two in the top, and their top-level ports are on the west
edge. Chains shift at 100 MHz, and their lengths are pending first synthesis.
The macros are not on the chains.

Logic uses RVT and LVT first. SLVT is used only where a path needs it, and on
at most 35% of cells. The crossing budgets above assume LVT.

Reset and clear walk
--------------------

``rst_n`` is synchronous and active low, and every register uses it directly,
with no synchronizer. It is generated in the ``clk`` domain, and the interface
specification requires a usable first cycle after reset, which a synchronizer
would delay. Its input budget is 50% of the period, which leaves about 470 ps
after setup and uncertainty for a buffered tree across the die.

The macros have no reset. After reset, and on a flush packet, a clear walk
writes every row of all 20 macros with weak counters and clears the per-set
histories, one row a cycle over 256 cycles. The walk, its timing and what the
ports do meanwhile are in the interface specification, section Reset and clear
walk.

Verification
------------

The Python reference model is cycle-accurate at the ports and writes the
expected traces. The SystemVerilog testbench drives the same stimulus and
compares every output in every cycle. The traces are kept in ``tests/cases/``
with the model that generates them.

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
activity for power. The goals are 1.0 predictions and 0.5 updates a cycle.

Next to the testbench, the project's own scripts run a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and flat timing across the hierarchy. A CI script holds
the placed design to the floorplan and scan targets above.

Open items
----------

Nothing physical has been run yet. Every area, outline, insertion delay,
IR-drop share and crossing budget above is an estimate, pending first
synthesis and the first placed and routed runs.

* The update rate at depths 4 and 8 is a model estimate until the workload
  run measures it.
* SRAM timing rests on the typical-only fakeram models.
* The middle column holds about 3,800 um2 more than the top's estimate needs.
  A fusion partition about 67 um wide with stacked macros would give it back
  (a die of about 337 x 179 um), but would put the fusion logic in a 17 um
  column on the late-select path. We decide at RTL freeze from the measured
  areas and the late-select slack.
