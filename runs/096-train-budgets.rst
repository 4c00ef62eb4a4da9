Train command budgets into the upper banks
==========================================

Run 091 left three port groups of the upper banks short on the top's side:
``u_seg_bank0/train_flush`` (-9.4 ps), ``u_seg_bank0/train_tag`` (-2.6 ps) and
``u_seg_bank2/train_taken`` (-18.8 ps), each against its 380 ps input budget.

Cause
-----

The update queue sits in the top region below fusion. Each train bit leaves
its SDFHx1 through an INVx4 and one BUFx2 to BUFx5 beside it, and that buffer
drives the banks on both ends of a channel (``train_flush`` drives both upper
banks and fusion, 323 um of wire). The upper banks are flipped, so their
train pins sit 105 to 130 um up the channels, and the run is one unbuffered
M3 wire (run 091, 6_final.odb with its SPEF, SS, ideal clocks)::

   3   48.9   62.6   41.7  170.1 ^ place1722/Y (BUFx5_ASAP7_75t_L)
              590.6  195.4  365.5 ^ u_seg_bank0/train_flush (seg_bank)
   2   47.3  261.1   89.3  264.4 ^ place1703/Y (BUFx3_ASAP7_75t_R)
              458.3  136.9  401.3 ^ u_seg_bank2/train_taken[0] (seg_bank)

   net1722: M3 141.3, M6 98.2, M4 61.1, M5 16.0, M2 6.5 um
   net1703: M3 117.1, M4 56.2 um

The channel run costs the upper bank 84 to 90 ps more than the lower bank on
the same net (``train_tag[2]`` 776.4 against 692.0 ps, ``train_taken[0]``
819.1 against 728.6 ps, propagated). Against the budget's split the register
side is the overrun: 273 ps of clock to output, inverter and buffer on
``train_taken[0]`` against the 150 ps allowance, with 137 ps of wire inside
the 200 ps share.

Repair never worked on these pins. The placement step that holds each
partition input to its budget set its ``set_max_delay`` from the view's setup
check, but a max delay is timed without the clock tree delay of the partition
model, so every bank input was held 202.2 ps late (fusion 227.6 ps)::

   637.6  637.6   max_delay
   -30.0  607.6   clock uncertainty
   -25.4  582.2   library setup time          (budget 380)

It also took the earlier of the two edges, while a view's setup time differs
between edges by up to 26.7 ps (``train_tag[0]``). The views carry no slew
limit at their pins, so the 412 to 590 ps slews there raise nothing.

Fix
---

In ``flow/havelock_bpu/place.tcl`` each edge of a partition input is first
held to the period and its limit then taken from the required time that this
gives, so the pin is held exactly to its budget. The pins are held 60 ps
inside it (the 30 ps skew share, which ideal clocks do not show, and up to
37 ps that routing added to the channel wires in run 091). The budget pass
runs after the top's own repair and is limited to threshold swaps, which move
no cell. It takes the update queue's train registers and their inverters to
SLVT (clock to output 58 to 67 ps against 100 to 111 ps).

``flow/havelock_bpu/level.mk`` also gains ``havelock_bpu_ROUTING`` and
``havelock_bpu_DETAIL``. Without them the top's global and detailed route
stamps leave out ``routing.tcl`` and ``detail.tcl``, and an edit there
rebuilds nothing. The result below does not depend on it.

Results
-------

The top of commit c4b89f2 rebuilt from placement on copies of run 091's
databases (``-o`` on the partitions' views, the top's synthesis, floorplan
and power grid), with only this change. The release run of record 095 was
started before it, so its top does not have it.

==========================================  ========  =========
Item                                        Run 091   After
==========================================  ========  =========
``u_seg_bank0/train_flush`` slack (ps)      -9.4      +54.5
``u_seg_bank0/train_tag`` slack (ps)        -2.6      +36.3
``u_seg_bank2/train_taken`` slack (ps)      -18.8     +48.4
``make check-budgets``                      158/161   161/161
Sign-off setup, func SS (ps)                +5.3      +3.5
Sign-off hold, FF (ps)                      +4.8      +4.1
Sign-off electrical                         pass      pass
Detailed route markers                      0         0
Top cells, SLVT share                       39,468,   39,466,
                                            4.1%      5.5%
==========================================  ========  =========

The worst group of the top is now ``u_seg_bank0/fetch_valid`` at +7.0 ps.
Fusion's ``lookup_hist`` fell from +89.9 to +22.4 ps (its driver,
``u_fetch_history.history[0]``, is no longer swapped to SLVT by the global
route repair).

Tried and not kept
------------------

* A BUFx4f per upper bank pin at the foot of its channel (84 cells). At SS a
  stage costs 70 to 80 ps and the run left above it is still M3, so the
  placement estimate got worse (``train_taken[0]`` 390.8 to 405.2 ps). Mid
  channel positions were worse still. Not built past placement.
* The corrected hold with full repair (sizing, buffering, VT). All 161 groups
  met, but the top fell to -12.1 ps on ``fetch_addr[37]`` to
  ``u_fetch_history.a2[5]``. The geometry of its two channel nets was
  unchanged and their capacitance rose from 15.6 and 16.5 fF to 19.0 and
  18.0 fF through new neighbours on adjacent M3 tracks.
* Repair of every endpoint below the 20 ps margin at global route
  (``route_repair_tns 100``) on top of that. The same -11.6 ps after
  detailed routing.
* A layer assignment for the channel runs. This OpenROAD has no per-net layer
  range for signal nets, and moving M3 out of the channels by a region
  adjustment would put 244 vertical nets (127 of them on M3) on M5 and M7,
  which hold about 210 tracks there.

A register stage ahead of the upper banks is not needed. It would be a copy
of the train command registers (``train_valid``, ``train_tag``,
``train_index``, ``train_select``, ``train_branch``, ``train_taken``,
``train_choice``, ``train_segment``, ``train_flush``, 42 bits a bank) placed
at the channel beside each upper bank.

Not checked
-----------

* ``make flat-timing`` ran. Setup (-41.7 ps) and hold (-11.1 ps) fail as in
  run 091, and the crossings item now fails on ``u_fusion`` at -3.8 ps
  (+14.8 ps in run 091), on ``fetch_addr[6]`` into
  ``u_row_buffer.entry_choice[2]``. The top reaches fusion's
  ``fetch_addr[4]`` 27.9 ps later than in run 091 (west channel coupling
  again), which is still 25.1 ps inside the 680 ps budget.
* Sign-off ran only ``slack`` and ``electrical``. Scan shift, IR drop, DRC,
  LVS, antennas, equivalence and the levels check were not run on this
  build. The partitions were not rebuilt.
* The physical cause stands: the upper bank pins still see 385 to 552 ps of
  slew over 112 to 183 ps of M3. The margin comes from the cells.
