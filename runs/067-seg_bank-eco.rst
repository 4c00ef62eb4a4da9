seg_bank: ECO on the routed bank
================================

The routed seg_bank of run 066 (the same database as run 045, 157 router
violations) was taken through the ECO stage of commit e343130 with
``make -o build/seg_bank/6_2_route.odb seg_bank_ECO=1 eco-seg_bank
final-seg_bank views-seg_bank scan-seg_bank``, and then through a full
``signoff run -j 4 signoff/seg_bank.toml`` (signoff 1.6d, both modes) in a
folder of its own, without ``--record``. The stage took 48 minutes, most
of them in detailed routing, with fusion's route sharing the machine.

.. image:: 067-seg_bank-eco.png

The repair, on the extracted wires of the route:

.. code-block:: text

   eco: before setup_wns_ss_ps -142.1 setup_tns_ss_ps -66431.1 hold_wns_ff_ps -41.1
   eco: 55 port buffers
   repair_design   5 slew violations, 2 resized, 2 buffers
   repair_timing   setup -133.5 to -70.2 ps (estimate), 647 resized (606 Vt swaps), 6 buffers
   repair_timing   hold: 212 endpoints, nothing inserted, -37.0 ps left (RSZ-0064)
   eco: 243 cells new, moved or resized; 23102 nets to route again
   router passes   16,515, 2,323, 1,877, 294, 221, 204 violations

Results
-------

==========================================  ================  ================
seg_bank sign-off                           Run 066           This run
==========================================  ================  ================
Setup at SS, func (ps)                      -141.5            -121.8
Endpoints missing setup at SS               950 of 6,642      854 of 6,642
Output setup at SS (ps)                     -85.2             -65.2
Hold at SS (ps)                             -48.3             met
Hold at FF (ps)                             -41.1             -23.4
Hold endpoints missing at FF                64                3
Pins over the slew limit at SS              51 (worst 501 ps) 38 (worst 514 ps)
Ports reaching logic with no buffer         21                0
Router violations                           157               204
Layout trace shorts (lvs)                   35                47
drc misses in the windows drawn             1 (V5)            4 M5, 12 M6,
                                                              1 V4, 11 V5
Port-register skew at SS (ps)               58.6              58.4
==========================================  ================  ================

The verdict is SIGNOFF FAIL: 21 checks pass, ``record`` fails since hold
no longer equals the figure that run 066 recorded, and routing, drc, lvs,
slack, clocks and electrical stay open.

What it shows
-------------

* The ECO buys 20 ps of setup and most of the hold and port-buffer misses,
  but the extracted setup (-121.8 ps) is 52 ps short of the repair's own
  estimate (-70.2 ps). The changed nets have no parasitics during repair
  (EST-0027), and every net is routed again afterwards, so the estimate
  does not hold.
* Routing every net again spreads the violations from the M6 crossing over
  the eastern macro into M5 and M6 around x = 92 to 111 um, y = 76 to
  82 um, the north-east corner above that macro. Routing is worse than
  before the ECO, so the stage stays off by default.
* The worst setup path is still ``lookup_index`` into the western SRAMs'
  write data. The Vt swaps took SLVT from 17.5% to 19.7% of the cells.

Not run
-------

* No ECO of fusion or of the top ended in this session (record 065).
* The top was not rebuilt on this bank's views.
* This run's global route kept the grt stage's guides for every net that
  had wires, and routed only the new nets, around the old wires (record
  065, section Cause and fix). Its routing figures are those of that
  fault, and the stage has not been run on seg_bank since the fix.
