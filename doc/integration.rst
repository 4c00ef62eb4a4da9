Havelock-BPU integration notes
==============================

The top level ``havelock_bpu`` holds five hardened instances: ``seg_bank``
placed four times (``u_seg_bank0`` to ``u_seg_bank3``) and ``fusion``
(``u_fusion``). The top's own logic (history, index folding, update queue and
configuration) sits in the region below fusion. Every partition is timed at
the top through the views that it hands over, and every path across a
partition edge is split between the two sides by the port budgets below.

Outline
-------

The die is the sum of its parts, two bank columns and the middle column, with
plain channels between them. Each partition's outline comes from its own flow
at 56% of its measured cell area. The top derives the die from those
outlines in its floorplan settings.

=====================================  =============================
Item                                   Size (um)
=====================================  =============================
Die                                    376.758 x 183.06 (2.06:1)
Core                                   376.758 x 182.52
``seg_bank``, four copies              130.464 x 86.4
``fusion``                             99.792 x 136.08
Channels, bank column to middle        8.02
Channel, upper to lower banks          9.67
Top region below fusion                99.792 x 46.4
=====================================  =============================

The figures are those of run 032 ("havelock_bpu: on fusion's run 022
views" in ``runs/``), and the outline is fixed with the RTL freeze. The
top's own cells need about 15 um of the region's 46.4 um height, and the
rest holds repeaters.

Clock and reset
---------------

``clk`` enters on M5 at the centre of the south edge and ``rst_n`` 2 um west
of it. ``rst_n`` is synchronous and active low, and it resets the logic of
every level two edges after it is sampled (interface specification, section
Reset and clear walk).

* The pin feeds only six pin registers, which belong beside it. Its
  budget is half the period (533.3 ps in ``func``). The top's placement
  script does not yet fix the registers there.
* Five of the pin registers each drive the ``rst_n`` pin of one partition,
  a registered crossing with 380 ps outside. The partition loads it into an
  entry register and resets its other registers from there.
* The sixth feeds the entry register of the top's own logic, so the top
  enters and leaves reset at the same edge as the partitions.
* The logic that drives the fetch, redirect and update ports and takes the
  predictions must count reset edges the same way, from ``rst_n`` delayed by
  two edges.
* No level has a clock tree yet. The top will balance the five partition
  clock pins against its own registers once the partitions have their trees.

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

Scan chains
-----------

There are 12 chains, two in each partition and two in the top. Their top-level
ports lie on the west edge, in the channel between the two left banks.

=============  ======================
Chain bits     Instance
=============  ======================
0, 1           ``u_seg_bank0``
2, 3           ``u_seg_bank1``
4, 5           ``u_seg_bank2``
6, 7           ``u_seg_bank3``
8, 9           ``u_fusion``
10, 11         top
=============  ======================

Each level stitches its own two chains at placement, by location.

``scan_in[k]`` starts chain *k* and ``scan_out[k]`` ends it. ``scan_en`` is
one net to every scan flop and clock gate test enable at both levels. It is
held at 0 in ``func`` and at 1 in ``shift`` by case analysis.

Views each partition hands over
-------------------------------

``make views-seg_bank`` and ``make views-fusion`` write them from the
partition's latest database.

==========================  ====================================  ==========================================
View                        Written by                            Read by the top for
==========================  ====================================  ==========================================
``LEVEL.lef``               ``write_abstract_lef`` with occupied  floorplan, pins on the M4 and M5 tracks,
                            layers bloated                        routing over M7 only
``LEVEL_SS.lib``,           ``write_timing_model``, one corner a  setup at SS, hold at FF, sign-off at TT
``LEVEL_TT.lib``,           session, SDC without driving cells
``LEVEL_FF.lib``
placed database             the partition's placement             tie cells behind unstitched scan outputs
==========================  ====================================  ==========================================

Open points
-----------

* The views record the partition's clock insertion as ``max_clock_tree_path``
  (393.9 ps for ``seg_bank`` at SS), while their clock-to-output arcs are
  measured from an ideal clock. OpenSTA at the top subtracts the insertion
  from those arcs while the top's clock is ideal, so every path that starts
  inside a partition is timed about 380 ps early at the top. With the
  insertion set to 0 in a copy of the views of run 031, fusion's own clock
  to ``lookup_taken`` takes 975.2 ps against its 866.6 ps, and the top
  misses by 29.3 ps at bank 0's fold bit, where it passes with the views as
  written.
* The placed top delivers ``fetch_valid`` to the banks up to 95.7 ps after
  its input delay, ``fetch_redirect`` to fusion 51.1 ps after it,
  ``fetch_addr5`` 25.7 ps and ``fetch_addr`` 20.6 ps after theirs (run 031,
  on the bank views of run 017). Only fusion's ``fetch_valid`` also fails
  against its view, by 14.5 ps.
