havelock_bpu: first placement on the partitions' views
======================================================

The top was placed with the hardened partitions as their placed views:
abstracts and SS, TT and FF timing models written from the last placed
databases of seg_bank and fusion. The floorplan came out at 395.8 x 183.1 um
(2.16:1), with banks of 139.968 x 86.4 um, fusion at 99.792 x 138.24 um,
channels of 8.02 and 9.67 um and a top region 44.3 um high under fusion,
where the top's cells need 14.9 um. The M8 and M9 mesh and the partition
connections passed the supply check unchanged. The top's own logic is
8,102 cells (856.5 um2).

Constraint check on the real views
----------------------------------

The floorplan stage stopped at the constraint check:

.. code-block:: text

   Warning: There are 10 unconstrained endpoints.
     scan_out[0]
     ...
     scan_out[9]
   Error: floorplan.tcl, 7 check_setup: unconstrained or unclocked timing, listed above

These ports come from the partitions' ``scan_out`` pins, which the RTL ties
low until the chains are stitched. A tied output gets no arc in the
partition's timing model, so STA sees an endpoint with no arrival, while the
top's own tied ``scan_out[11:10]`` are known constants. An output driven by a
constant is no timing endpoint. The check now follows each unconstrained
endpoint back through buffers and inverters, into the partition's placed
database where the driver is a partition pin, and leaves it out only when a
tie cell drives it. On the real views it reports:

.. code-block:: text

   check_setup: 10 endpoints tied to a constant left out: scan_out[0] scan_out[1] ... scan_out[9]
   check_setup: clean

We ran it once on a bad input, a copy of the seg_bank database in which the
``scan_out[0]`` buffer is fed from a scan flop instead of its tie cell. The
check then fails on the four bank copies and still leaves out the rest:

.. code-block:: text

   Error: floorplan.tcl, 7 check_setup: 4 unconstrained endpoints:
     scan_out[0]
     scan_out[2]
     scan_out[4]
     scan_out[6]

An SDC without the prediction output budget still fails as before (44
output ports missing set_output_delay).

Placement
---------

The first placement with the committed flow missed SS setup by 232.9 ps at
209 endpoints. Two causes were in the top's own flow:

* The reset pin was left to the pin placer, which put it at x = 140.5 um,
  the west end of the south range. The reset reaches all five partitions
  and the upper right bank was the worst endpoint. It is now placed beside
  the clock at the south centre.
* The top ran no timing repair at placement, so the nets from the pins and
  from the top region to the partition pins kept the buffers of the first
  pass, with slews up to 235 ps at the bank pins on the worst paths. Repair
  is now on, as in the partitions, and cost about 12 s.

===================================  ==============  ===========  ================
Placed, SS setup and FF hold         Committed flow  Reset pin    Reset pin,
                                                     moved        repair
===================================  ==============  ===========  ================
WNS (ps)                             -232.9          -204.1       -124.1
TNS (ns)                             -12.20          -5.26        -0.78
Failing endpoints                    209             207          17
Hold WNS at FF, ideal clock (ps)     +5.9            +5.8         +5.8
Cells                                8,088           8,097        8,102
===================================  ==============  ===========  ================

The worst path of each crossing in the repaired run, from the placed
database with placement parasitics:

==============================================  ==========  ===============================================================
Crossing                                        Slack (ps)  Worst path
==============================================  ==========  ===============================================================
Reset into the partitions                       -124.1      ``rst_n`` to ``u_seg_bank2/rst_n``
Fetch address into ``a2`` and the folds         -93.1       ``fetch_addr[6]`` to ``u_fetch_history.a2[0]``
Fusion read index                               -21.6       ``u_fetch_history.lookup_set[3]`` to ``u_fusion/lookup_set[3]``
Fetch into the banks                            -17.4       ``fetch_addr[5]`` to ``u_seg_bank0/fetch_addr5``
Late select through fusion into the top         -14.2       ``u_fetch_history.history[0]`` through ``u_fusion/lookup_taken``
                                                            to ``u_fetch_history.bank_fold[2]``
Row-buffer fill history into the banks          0.0         ``u_fetch_history.history[0]`` to ``u_seg_bank2/lookup_hist``
Redirect inputs                                 +14.0       ``redirect_valid`` to ``u_fetch_history.lookup_fold[0]``
Index into the banks                            +30.2       ``u_fetch_history.a2[8]`` to ``u_seg_bank2/lookup_index[8]``
Update inputs                                   +37.0       ``update_branch[6]`` to ``u_update_queue.train_a2[0]``
Update commands into the banks                  +38.2       ``u_update_queue.train_index[3]`` to ``u_seg_bank0/train_index[3]``
Update ready                                    +310.9      ``u_update_queue.update_ready`` to ``update_ready``
Late select, banks to fusion                    +518.4      ``u_seg_bank0/lookup_select[25]`` to ``u_fusion/lookup_select0[25]``
Segment lanes, banks to fusion                  +550.3      ``u_seg_bank0/train_seg_bits[10]`` to ``u_fusion/train_seg_bits0[10]``
Prediction outputs                              +638.1      ``u_fusion/lookup_pred_valid`` to ``pred_valid``
==============================================  ==========  ===============================================================

What remains is set by budgets and by the partitions, not by the top's
wires:

* Reset. The budget gives ``rst_n`` 533.3 ps outside, and the partitions'
  views ask for 379.3 ps (seg_bank) and 463.6 ps (fusion) inside, which
  leaves 124 ps and 40 ps for the top. Fusion fails by 111.0 ps with its
  pin 52 um from the reset pin. A reset register in the top, or shorter reset
  paths inside the partitions, is needed.

  .. code-block:: text

                           533.3  533.3 v input external delay
          2   10.3   65.2   33.5  566.8 v rst_n (in)
          1   41.5   15.8   27.3  697.4 v rebuffer1918/Y (BUFx12f_ASAP7_75t_L)
                    255.3   84.1  781.4 v u_seg_bank2/rst_n (seg_bank)
                          -379.3  657.3   library setup time
                                 -124.1   slack (VIOLATED)

* Fetch address. The fetch pins are on the north edge above fusion and the
  ``a2`` and fold registers are in the top region below it, so the address
  spends about 330 ps on wire before 330 ps of folding. The placement
  estimate takes the straight line over fusion, where the top has only M7
  to route on, so the routed path will not be faster.

  .. code-block:: text

                           430.0  430.0 ^ input external delay
          1   32.0   37.7   72.9  553.3 ^ wire1199/Y (BUFx12_ASAP7_75t_R)
          2    6.2   28.9  144.9  698.3 ^ place1907/Y (BUFx6f_ASAP7_75t_R)
                     44.9    0.6 1085.2 ^ u_fetch_history.a2[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                                  -93.1   slack (VIOLATED)

* Late select. Of the 1,008.7 ps to ``bank_fold[2]``, 828.1 ps is the
  fusion arc from ``lookup_hist`` to ``lookup_taken``, and the top's wire
  and select logic take 180 ps.
* Fusion read index. Fusion's view asks for 947.1 ps of setup behind
  ``lookup_set``, and the top delivers it in 111 ps.

Rerun on fresh seg_bank views
-----------------------------

seg_bank was then placed again with its current netlist and its macros
paired by interleave, and we placed the top once more on its new views with
the fusion views unchanged. The bank is now 128.304 um wide, so the die
shrinks to 372.4 x 183.1 um (2.03:1) with the same channels.

==============================================  ===============  ===============
Placed at SS, repaired                          Earlier views    Fresh seg_bank
==============================================  ===============  ===============
WNS (ps)                                        -124.1           -59.1
TNS (ns)                                        -0.78            -0.45
Failing endpoints                               17               19
Hold WNS at FF, ideal clock (ps)                +5.8             +5.7
Reset into the partitions (ps)                  -124.1           -59.1
Fetch into the banks (ps)                       -17.4            -40.0
Fetch address into ``a2`` (ps)                  -93.1            -35.8
Fusion read index (ps)                          -21.6            -17.2
Late select through fusion into the top (ps)    -14.2            +0.4
Index into the banks (ps)                       +30.2            +36.0
==============================================  ===============  ===============

The new bank view asks for 413.8 ps behind ``rst_n`` (379.3 ps before).
Its reset pin lies as far from the top's reset pin as before, but the
repaired net now reaches it at 681.9 ps instead of 781.4 ps. The worst path
of the rerun:

.. code-block:: text

                      533.3  533.3 v input external delay
     1    3.4   25.2   11.8  545.1 v rst_n (in)
               191.5   63.7  681.9 v u_seg_bank2/rst_n (seg_bank)
                     -413.8  622.8   library setup time
                             -59.1   slack (VIOLATED)

The picture is of this rerun and shows the history and fold registers (green)
and the update queue (yellow) in the top region, and the partition
outlines.

Not run or still open
---------------------

* The fusion views predate its current RTL (the segment store and its
  240 ps read index budget). Every figure at a partition pin is an estimate
  from the views and from the typical-only fakeram models.
* ``scan_en`` drives its 1,102 scan flop SE pins and the partition pins as
  one unbuffered net, so the slew report lists 1,109 violations in the
  first repaired run and 1,120 in the rerun, all but 6 and 17 of them on
  that net. The partitions' placed runs show the same.
* The floorplan check passed 6 items with the chains open (pending). Clock
  tree, global routing, hold repair, the early sign-off run on the placed
  top and the IR-drop run were not done, so congestion over the channels
  and hold with real clocks are unmeasured.
