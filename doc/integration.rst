Havelock-BPU integration notes
==============================

The top level ``havelock_bpu`` holds five hardened instances: ``seg_bank``
placed four times (``u_seg_bank0`` to ``u_seg_bank3``) and ``fusion``
(``u_fusion``). The top's own logic (history, index folding, update queue and
configuration) sits in the region below fusion. Every partition is timed at
the top through the views that it hands over, and every path across a
partition edge is split between the two sides by the port budgets below.

The design is not signed off (see the README). Unless another run is named,
the figures come from run 066, the first ``make signoff`` from an empty
build, whose databases are the present ones. ``make handoff`` writes the
views of every level from those databases.

Hand-off views
--------------

``make handoff`` builds into ``build/handoff/LEVEL/`` for ``seg_bank``,
``fusion`` and ``havelock_bpu``. It reads only the flow's final outputs, so
after ``make`` it runs no flow stage again. Every view is read back once by
the tool that consumes it, and a view that fails to read fails the target
(``make handoff-bad`` shows this on a cut Liberty file). The pin maps and
the budget table are written for the reader and are not read back.

==========================  ==========================================  ==========================================
View                        Written from                                Read back by
==========================  ==========================================  ==========================================
``LEVEL.gds``               the level's streamed GDS, with the fakeram  KLayout: one top cell, no empty cell, the
                            abstracts merged into their empty cells     outline, partition and SRAM placements
``LEVEL.lef``               ``write_abstract_lef`` with occupied        OpenROAD, with every Liberty model: the
                            layers bloated (the partitions' LEFs are    same signal pins in LEF and model, and the
                            those the top was built on), and the top's  top netlist linked on them
                            M9 straps added to its supply pins
``LEVEL_SS.lib``,           ``write_timing_model`` on the routed and    as the LEF
``LEVEL_TT.lib``,           extracted database, one corner a session,
``LEVEL_FF.lib``            from an SDC without driving cells
``LEVEL.v``                 the final netlist, with taps, fill and      Yosys: the three netlists as one
                            decaps                                      hierarchy (``hierarchy -check``)
``LEVEL.spef``              the final extraction                        OpenSTA, with the netlist and SDC
``LEVEL_func.sdc``,         ``write_sdc`` after the level's SDC was     OpenSTA: netlist, SPEF and the SS Liberty
``LEVEL_shift.sdc``         read with ``SIGNOFF_MODE`` set              (and the partitions' SS models at the top)
``LEVEL_pins.csv``          ``flow/scripts/pin_map.tcl`` on the final
                            database and the func SDC
``budgets.csv``             the budget check's results, with the far
                            end of every group
==========================  ==========================================  ==========================================

Note the following about the views:

* The kit has no layout for its fakerams, so the SRAMs in the hand-off GDS
  are their LEF abstracts: outline on 235/0, pins on the metal's pin
  datatype (251) with labels (2), and obstructions on datatype 3 of M1 to
  M4. A chip GDS needs the real macro layouts in their place.
* ``write_abstract_lef`` gives a supply pin only where its straps meet the
  outline. The top's VDD and VSS pins therefore also hold their M9 straps
  (31 and 32, 1.6 um wide), where the bumps land. The partitions' supply
  pins are their M6 straps.
* The written SDCs carry the port delays as the level's SDC resolved them,
  against ``-reference_pin`` on the register at the mean clock arrival of
  the routed level. They belong to this netlist and no other.
* The top's own timing model models its partitions through theirs. It
  carries the insertion in its clock arcs (``clk`` to ``pred_valid`` takes
  511.2 ps at SS into the smallest load), but its min and max clock tree
  paths (83.4 and 98.4 ps at SS) lie far below the top's register mean
  (503.3 ps, section Clock), for a cause not yet found. The chip's clock tree must not be
  balanced on those two figures.

Outline
-------

The die is fixed at 376.758 x 183.06 um, two bank columns and the middle
column with plain channels between them. Each partition's outline comes
from its own flow at 56% of its synthesized cell area with a growth
allowance, and the bank-to-middle channels take the width that the
partitions leave.

=====================================  =============================
Item                                   Size (um)
=====================================  =============================
Die                                    376.758 x 183.06 (2.06:1)
Core                                   376.758 x 182.52
``seg_bank``, four copies              130.464 x 86.4
``fusion``                             99.792 x 138.24
Channels, bank column to middle        8.064 west, 7.974 east
Channel, upper to lower banks          9.67
Top region below fusion                99.792 x 42.1
=====================================  =============================

The partition sizes are those of the flow's floorplan settings after
run 095, where fusion grew from 133.92 um to 138.24 um to meet the
utilization window and the die went back from 375.894 um to its fixed
width. The top's own cells need about 15 um of the region's 42.1 um
height, and the rest holds repeaters.

The partitions are placed as below, by the top's floorplan on the outlines
above. The lower left corner is that of the placed outline, in um from the
die's lower left corner. Track alignment leaves the channels west and east
of fusion at 8.064 and 7.974 um.

=================  ===================  ===========
Instance           Lower left (um)      Orientation
=================  ===================  ===========
``u_seg_bank0``    0, 96.36             MX
``u_seg_bank1``    0, 0.288             R0
``u_seg_bank2``    246.294, 96.36       R180
``u_seg_bank3``    246.294, 0.288       MY
``u_fusion``       138.528, 42.384      R0
=================  ===================  ===========

Pins
----

Every level has a pin map, ``LEVEL_pins.csv``, with each pin's direction,
layer, centre, edge, port group and func budget. The tables below sum them
up by edge (run 066). Positions run along the edge, in um from the die's or
the partition's lower left corner, with the partition unrotated.

.. list-table:: ``havelock_bpu``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Port groups
   * - north
     - M5
     - 93
     - 133.9 to 198.1
     - ``fetch_addr``, ``fetch_valid``, ``pred_valid``, ``pred_taken``,
       ``pred_slot``, ``pred_snapshot``
   * - south
     - M5
     - 405
     - 130.5 to 216.4
     - ``clk``, ``rst_n``, ``redirect_*``, ``update_*``
   * - west
     - M4
     - 25
     - 86.7 to 96.3
     - ``scan_en``, ``scan_in``, ``scan_out``

.. list-table:: ``seg_bank``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Port groups
   * - east
     - M4
     - 130
     - 1.0 to 84.5
     - every port: ``clk``, ``rst_n``, scan, ``fetch_*``, ``lookup_*``,
       ``train_*``

.. list-table:: ``fusion``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Port groups
   * - north
     - M5
     - 44
     - 52.2 to 59.6
     - ``lookup_pred_*``
   * - west
     - M4
     - 114
     - 48.1 to 93.0
     - lanes of banks 0 and 1: ``lookup_select0``, ``lookup_select1``,
       ``train_seg_*0``, ``train_seg_*1``, two bits of ``lookup_valid``
   * - east
     - M4
     - 114
     - 48.1 to 93.0
     - lanes of banks 2 and 3, as on the west edge
   * - south
     - M5
     - 119
     - 33.3 to 61.5
     - ``clk``, ``rst_n``, scan, ``fetch_*``, read index and
       ``lookup_taken``, ``train_*`` commands and reports

Every bank pin is on the bank's east edge, and the eastern banks (R180 and
MY) turn that edge to the west, so the pins of all four face the middle
column.

Clock
-----

``clk`` enters on M5 at the centre of the south edge (x 188.364 um). There is
one clock, 1066.6 ps in ``func`` and 10 ns in ``shift``. The top's registers
sit behind a delay chain at the clock pin, and each partition clock pin is
fed by a buffer of its own that taps the top's tree ahead of them.

The top's tree leads each partition pin by the partition's own insertion,
which it takes from the partition's timing model as the midpoint of the
min and max clock tree path. A partition must therefore keep the insertion
of its views. The figures below come from the final stage of run 066
(``reports/final_clock.txt`` of each level) and from the views.

==================  ================  ================  =====================  ===================
Level               Register mean,    Register spread,  Model clock tree path  Pin from the top's
                    SS / FF (ps)      SS / FF (ps)      midpoint, SS / FF      mean, SS / FF (ps)
==================  ================  ================  =====================  ===================
``havelock_bpu``    503.3 / 267.9     32.1 / 32.1
``seg_bank``        350.8 / 200.1     96.3 / 73.9       269.9 / 182.1          -287.3 to -308.8 /
                                                                               -159.1 to -169.9
``fusion``          357.6 / 200.4     53.9 / 42.4       271.2 / 175.8          -271.8 / -161.3
==================  ================  ================  =====================  ===================

The partitions' register means in this table count from the SDC's BUFx2
driver at the clock pin, which adds 88 ps at SS and 30 ps at FF. From an
ideal edge at the pin, seg_bank's insertion is 262.4 / 169.8 ps and
fusion's 265.2 / 169.2 ps at SS / FF, and on run 066's databases the
partitions' registers lie 7 to 46 ps before the top's at SS. From run 073
the views stage writes that insertion for each corner, the top's tree aims
each partition pin at it, and the six register means lie within 10.5 ps at
SS and 13.8 ps at FF (the top rebuilt over run 066's partitions).

Reset
-----

``rst_n`` enters on M5 2 um west of ``clk``. It is synchronous and active
low, with no synchronizer, and it resets the logic of every level two edges
after it is sampled. What a reset does at the ports, and how many cycles
pass before they accept a transfer again, is given in "Havelock-BPU
interface and register behaviour", section Reset and clear walk. An
integrator should take the latency from there, and the logic that drives
the fetch, redirect and update ports must count reset edges the same way.

* The pin feeds only six pin registers, which belong beside it. Its budget
  is half the period (533.3 ps in ``func``).
* Five of the pin registers each drive the ``rst_n`` pin of one partition,
  a registered crossing with 380 ps outside. The partition loads it into an
  entry register and resets its other registers from there.
* The sixth feeds the entry register of the top's own logic, so the top
  enters and leaves reset at the same edge as the partitions.
* The figures below are of run 066, before the registered reset. There the
  top missed setup at SS by 96.9 ps from ``rst_n`` into the banks'
  ``fetch_valid``. That take also waits for ``redirect_valid``, which reads
  -92.0 ps on the same database, so the registered reset alone does not
  close it.

Scan
----

There are 12 chains, two in each partition and two in the top. Chain *k*
starts at ``scan_in[k]`` and ends at ``scan_out[k]``. The ports lie on the
west edge, in the channel between the two western banks. Each level
stitches its own two chains at placement, by location, and puts (n+1)/2 of
its n flops on its first chain. The order of the flops along a chain
follows that placement. The lengths and polarities below are those of the
scan shift simulation of run 103 on the final netlists (17,481 flops).

=============  ================  ==========  ===========================
Chain          Instance          Flops       Polarity, in to out
=============  ================  ==========  ===========================
0              ``u_seg_bank0``   1,455       inverted
1              ``u_seg_bank0``   1,454       true
2              ``u_seg_bank1``   1,455       inverted
3              ``u_seg_bank1``   1,454       true
4              ``u_seg_bank2``   1,455       inverted
5              ``u_seg_bank2``   1,454       true
6              ``u_seg_bank3``   1,455       inverted
7              ``u_seg_bank3``   1,454       true
8, 9           ``u_fusion``      2,373 each  inverted
10             top               550         true
11             top               549         inverted
=============  ================  ==========  ===========================

SDFH has only ``QN``, so every flop inverts, and a chain with an odd count
inverts end to end. ``scan_en`` is one net to every scan flop and clock gate
test enable at both levels. It is held at 0 in ``func`` and at 1 in
``shift`` by case analysis. Shift runs at 100 MHz (``shift``, 10 ns), so
the longest chain takes 2,373 cycles, about 23.7 us.

Power
-----

=================  ==========================================  ==========================
Level              Grid                                        Reaches the level below
=================  ==========================================  ==========================
``havelock_bpu``   M1 and M2 rails, M7 straps (0.544 um on     M7 onto the partitions'
                   10.8 um), M8 and M9 mesh (1.6 um on 12 um)  M6 straps
``seg_bank``,      M1 and M2 rails, M5 and M6 straps on        M4 pins of the SRAMs
``fusion``         5.4 um, M6 straps as the LEF's power pins
=================  ==========================================  ==========================

The top is fed at points on its M9 straps under 16 um pads on a 50 um bump
pitch: 44 VDD and 40 VSS points, listed in the top's sign-off power file and
written by ``make feeds-havelock_bpu``. The static IR-drop limit of 3% per
rail is shared as 2.4% for the top mesh and 0.6% for each partition,
because the drops add.

=================  =====================  ======================================  ========
Level              Power (mW)             Static IR drop                          Limit
=================  =====================  ======================================  ========
``seg_bank``       23.7 each              no open sign-off item                   0.6%
``fusion``         26.7                   no open sign-off item                   0.6%
``havelock_bpu``   123.1, partitions      sign-off ir passes (run 076); own       2.4%
                   included               check VDD 5.78%, VSS 2.38% (run 078),
                                          VDD 2.40%, VSS 2.38% (runs 080, 082)
=================  =====================  ======================================  ========

The power figures are those of the sign-off power run of run 066
(``power_mw`` in ``runs/signoff.csv``). The top's run counts each partition
instance at the power of its own run, which leaves about 1.7 mW for the
top's own cells. The own IR check of run 066 took the requirements' SRAM
powers instead (163.5 mW for the partitions); from run 076 it takes the
partitions' sign-off power, 193.9 mW. In run 078 its worst VDD drop lay
at the top's first row north of fusion, whose rail had no via stack under
the partition's grid halo; the halo of commit 822d322 is 20 nm short of a
row height, which gives that rail its stacks (run 079 trial).

Timing views
------------

=========  ==========================  ===========================================
Corner     Kit Liberty                 Use
=========  ==========================  ===========================================
SS         0.63 V, 100 C               setup, both modes
TT         0.7 V, 25 C                 typical timing in sign-off
FF         0.77 V, 0 C                 hold, both modes
=========  ==========================  ===========================================

The fakerams have one typical view, read at every corner, and the SDCs
derate their arcs and their setup and hold checks by 10% where the cells
take 5% OCV, so the SRAM hold and setup are 55 ps. Setup uncertainty is 30 ps
and hold 8 ps in both modes. In ``shift`` every top port keeps half the
period. The partitions keep their ``func`` port delays in ps, except for the
scan ports, ``rst_n``, ``fetch_valid`` and ``fetch_redirect``, which scale
with the period ("Partition port budgets").

OpenSTA on the hand-off views gives the figures below at SS (the read-back
of ``make handoff`` on run 066). The setup figures in ``func`` agree with
sign-off's within 0.1 ps.

=================  ==========  ===============  ==============
Level              Mode        Setup WNS (ps)   Hold WNS (ps)
=================  ==========  ===============  ==============
``seg_bank``       ``func``    -141.4           -48.3
``seg_bank``       ``shift``   +4,348.6         +3.4
``fusion``         ``func``    -97.7            +4.2
``fusion``         ``shift``   +4,362.6         +21.5
``havelock_bpu``   ``func``    -96.9            +13.0
``havelock_bpu``   ``shift``   +4,263.6         +25.3
=================  ==========  ===============  ==============

Hold at FF is a sign-off figure (run 066): seg_bank -41.1 ps, fusion
-7.6 ps, top -5.1 ps.

Port budgets
------------

A port delay counts from the mean clock arrival at the partition's
registers. An input delay covers everything before the port (the far
register or pin, the top's logic and wire, and 30 ps of skew), and the
partition keeps 1036.6 ps less that delay. An output delay covers everything
after the port up to the setup of the capturing register. The derivation of
each share is in "Partition port budgets". The tables below give the delays
of ``func``, which are those of each partition's SDC.

.. list-table:: ``seg_bank``
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - The outside share covers
   * - ``lookup_index``, ``lookup_read``, ``lookup_entry``
     - in
     - 450
     - top register, index XOR and output buffer (300), wire and skew (150)
   * - ``lookup_hist``
     - in
     - 450
     - ``H`` register and fill select, wire to the far bank, as the index
   * - ``fetch_parity``, ``fetch_addr5``
     - in
     - 680
     - pin budget (430), top wire, logic and skew (250)
   * - ``fetch_valid``
     - in
     - 783.3
     - ``redirect_valid`` pin budget (530), take logic, wire and skew (250),
       and 3.3 to spare
   * - ``train_*`` commands
     - in
     - 380
     - top command register (150), wire (200), skew (30)
   * - ``rst_n``
     - in
     - 380
     - top pin register (150), wire (200), skew (30)
   * - ``scan_en``, ``scan_in``
     - in
     - 733.3
     - pin budget (533.3), wire (200)
   * - ``lookup_select``, ``lookup_valid``
     - out
     - 736.6
     - wire and skew (140), fusion to its prediction registers (596.6)
   * - ``train_seg_valid``, ``train_seg_tag``, ``train_seg_bits``
     - out
     - 486.6
     - wire (200), skew (30), fusion's tag compare and segment store (256.6)
   * - ``train_done``, ``train_idle``
     - out
     - 886.6
     - wire, skew and the queue's retire logic
   * - ``scan_out``
     - out
     - 733.3
     - wire (200), pin budget (533.3)

.. list-table:: ``fusion``
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - The outside share covers
   * - ``lookup_select0`` to ``3``, ``lookup_valid``
     - in
     - 440
     - bank register to port (300), wire and skew (140)
   * - ``lookup_hist``
     - in
     - 190
     - ``H`` register (95), wire (60), skew (30)
   * - ``lookup_read``, ``lookup_entry``, ``lookup_a2``, ``lookup_set``, ``lookup_fold``
     - in
     - 240
     - top-region register (150), wire (60), skew (30)
   * - ``lookup_enable``, ``lookup_segment``
     - in
     - 240
     - configuration registers of the top region, as the read index
   * - ``train_*`` commands
     - in
     - 380
     - top command register (150), wire (200), skew (30)
   * - ``train_seg_valid0`` to ``3``, ``train_seg_tag0`` to ``3``, ``train_seg_bits0`` to ``3``
     - in
     - 780
     - bank macro read and select (550), wire (200), skew (30)
   * - ``fetch_parity``, ``fetch_addr``
     - in
     - 680
     - pin budget (430), top wire, logic and skew (250)
   * - ``fetch_valid``
     - in
     - 783.3
     - ``redirect_valid`` pin budget (530), take logic, wire and skew (250),
       and 3.3 to spare
   * - ``fetch_redirect``
     - in
     - 733.3
     - ``redirect_valid`` pin budget (530), gate and wire (200), and 3.3 to
       spare
   * - ``rst_n``
     - in
     - 380
     - top pin register (150), wire (200), skew (30)
   * - ``scan_en``, ``scan_in``
     - in
     - 733.3
     - pin budget (533.3), wire (200)
   * - ``lookup_taken``
     - out
     - 170
     - wire (60), skew (30), load multiplexer and setup of ``H`` (80)
   * - ``lookup_pred_valid``, ``lookup_pred_taken``, ``lookup_pred_slot``, ``lookup_pred_snapshot``
     - out
     - 560
     - wire and skew to the north pins (80), pin budget (480)
   * - ``train_done``, ``train_idle``
     - out
     - 886.6
     - wire, skew and the queue's retire logic
   * - ``scan_out``
     - out
     - 733.3
     - wire (200), pin budget (533.3)

In ``shift`` some of these delays scale with the 10 ns period, as
"Partition port budgets" gives. While the top is repaired at placement, each
partition input is also held to its input delay, so that a view which asks
less than its budget does not leave the top late against it.

Budgets as met
~~~~~~~~~~~~~~

``budgets.csv`` gives every port group of every partition copy (161 in
all) with its frozen outside share, the share that the routed top takes
(the frozen share less the budget check's slack), the slack and the far end
of the group across the top: a die pin, a block of top registers or a port
group of another partition. The slacks are those of ``make check-budgets``,
and no partition pin lacks a budget, so every path across a partition edge
is covered by the two budgets at its ends and the top's wire between them.
In run 066, 130 groups meet their budgets and 31 do not.

The late select and the segment lanes are the only crossings from one
partition to another. Their top-level wire is the 1036.6 ps less both
partitions' shares, and its slack is that of the budget check (run 066):

===================================================  ==============  =========  ==================
Crossing                                             Launch keeps,   Wire (ps)  Slack on the wire,
                                                     capture keeps              worst copy (ps)
===================================================  ==============  =========  ==================
bank ``lookup_select`` to fusion ``lookup_selectK``  300, 596.6      140        +171.1 (bank 1)
bank ``lookup_valid`` to fusion ``lookup_valid``     300, 596.6      140        +174.3 (bank 1)
bank ``train_seg_*`` to fusion ``train_seg_*K``      550, 256.6      230        +183.2 (bank 3)
===================================================  ==============  =========  ==================

The groups that miss in run 066 fall into five kinds:

=====================================  ======================================  ================
Port groups                            Far end                                 Worst slack (ps)
=====================================  ======================================  ================
``scan_in``, ``scan_out``              west scan pins                          -157.3 (``u_seg_bank2/scan_out``)
``train_*`` commands into the banks    top update queue registers              -153.9 (``u_seg_bank0/train_taken``)
``fetch_addr5``, ``fetch_addr``        north fetch pins                        -103.9 (``u_seg_bank1``)
``fetch_valid``                        ``fetch_valid``, ``redirect_valid``     -89.9 (``u_seg_bank0``)
                                       and ``rst_n`` pins, fetch history
``lookup_taken``                       the top's history registers             -47.7 (``u_fusion``)
=====================================  ======================================  ================

Open points
-----------

Each of these stands in ``signoff/pending`` with its figure. The figures
are those of run 082, the release run (commit 7c408fb):

* Timing after routing. Setup at SS misses by 21.6 ps in seg_bank
  (``lookup_index[2]`` through the index compare), 69.5 ps in fusion
  (``lookup_set[1]`` into ``u_row_buffer.fusion_hold``) and 25.1 ps at the
  top (``fetch_addr[36]`` into ``u_fetch_history``, two endpoints behind one
  unbuffered 143 um wire). Hold at FF misses in fusion by 11.5 ps on 36
  scan inputs; the top and seg_bank pass hold at every corner. seg_bank
  repairs timing after routing in its ECO stage; fusion and the top have
  none.
* Routing and layout. fusion has 71 router violations (73 markers) at the
  north ends of its macros, whose shorts fail LVS (17); the top has 3
  spacing markers. seg_bank routes clean. DRC passes at every level.
* Electrical. fusion has 4 pins over the 320 ps slew limit and the top 10
  (worst 456.6 ps, the far end of the same 143 um wire); every port of
  every level is buffered. fusion's register clock pins reach 65.6 ps of
  slew at TT at 10 pins against 60 ps.
* Budgets: 11 of 161 port groups miss (section Budgets as met); the
  register means spread 21.1 ps at SS and 17.8 ps at FF, within 30.
* Flat timing across both levels misses setup at SS by 39.7 ps inside
  ``u_fusion`` and hold at FF by 11.4 ps inside ``u_fusion``.
* Utilization: 60.91% and 60.76% at the routed stage against 56%.

The README also lists these, which bear on the figures above:

* The budget check reads the top's SDC before its parasitics, and it and
  flat timing read each level's one SPEF for both corners.

These points concern the hand-off itself:

* The SRAM cells of the hand-off GDS are abstracts (section Hand-off views).
* The top's timing model gives clock tree paths that do not describe its
  registers (section Hand-off views).
* The netlists carry the physical cells, which have no Liberty. Yosys
  reads them through the kit's empty models, and OpenSTA links them as
  empty black boxes.
