Hand-off views of run 066
=========================

``make handoff`` (commits fd300be to a558d58) wrote the hand-off views of
all three levels from the databases of run 066 into ``build/handoff``, read
each of them back with the tool that consumes it, and drew the assembled top
from its GDS. The flow's stamps were unchanged, so no stage ran again. From
an empty hand-off folder the target ran its OpenROAD, OpenSTA, Yosys and
KLayout sessions one after another in 14 minutes, 4 of them in the
budget check. A second ``make handoff`` does nothing but the stamp checks
(7 s).

.. image:: 075-handoff.png

The picture shows the logic cells of the top (yellow), of the four banks
(blue) and of fusion (green), and the 20 SRAM abstracts (purple), with the
partition outlines. Fill, decaps and taps are left out, since they cover
every row.

What it builds
--------------

For each of ``seg_bank``, ``fusion`` and ``havelock_bpu``:

* GDS, with the fakeram LEF abstracts merged into the empty SRAM cells that
  the flow's stream leaves, since the kit has no fakeram layout. The top's
  GDS holds the five partition instances with their own layouts.
* LEF and Liberty at SS, TT and FF. The partitions' are the views the top
  was built on. The top's are new: ``write_abstract_lef`` and
  ``write_timing_model`` on its routed database and SPEF, one corner a
  session, from a copy of its SDC without ``set_driving_cell``. The
  abstract gives a supply pin only where its straps meet the outline (M1,
  M2 and M8 slivers at the die edge), so the top's M9 straps (31 VDD and 32
  VSS) are added to its supply pins.
* The final netlist and SPEF, the SDC of ``func`` and of ``shift`` as
  OpenSTA wrote them after reading the level's SDC in that mode, and a pin
  map.

For the top, also the budget table (``budgets.csv``) and the picture.

Read-back
---------

.. code-block:: text

   readback lef+lib seg_bank: 130.464 x 86.400 um, 130 signal pins, supplies VDD/VSS on M1/M2/M6, 12 obstruction shapes, SS/TT/FF models
   readback lef+lib fusion: 99.792 x 136.080 um, 391 signal pins, supplies VDD/VSS on M1/M2/M6, 12 obstruction shapes, SS/TT/FF models
   readback lef+lib havelock_bpu: 376.758 x 183.060 um, 523 signal pins, supplies VSS/VDD on M1/M2/M8/M9, 15 obstruction shapes, SS/TT/FF models
   readback top: havelock_bpu linked with 40651 instances, 1 fusion, 4 seg_bank
   readback netlist seg_bank: 46535 cells
   readback netlist fusion: 79392 cells
   readback netlist havelock_bpu: 40646 cells, 5 partition instances
   readback gds seg_bank: 208 cells, 41 layers, 130.464 x 86.400 um, 46531 standard cell placements, fakeram_256x128 4
   readback gds fusion: 234 cells, 43 layers, 99.792 x 136.080 um, 79388 standard cell placements, fakeram_256x64 2, fakeram7_64x256 2
   readback gds havelock_bpu: 285 cells, 51 layers, 376.758 x 183.060 um, 306158 standard cell placements, seg_bank 4, fusion 1, fakeram 20
   readback sdc seg_bank func: clk 1066.6 ps, 46535 instances, setup WNS -141.4 ps, hold WNS -48.3 ps at SS, 0 unconstrained endpoints
   readback sdc seg_bank shift: clk 10000.0 ps, 46535 instances, setup WNS 4348.6 ps, hold WNS 3.4 ps at SS, 2648 unconstrained endpoints
   readback sdc fusion func: clk 1066.6 ps, 79392 instances, setup WNS -97.7 ps, hold WNS 4.2 ps at SS, 0 unconstrained endpoints
   readback sdc fusion shift: clk 10000.0 ps, 79392 instances, setup WNS 4362.6 ps, hold WNS 21.5 ps at SS, 3571 unconstrained endpoints
   readback sdc havelock_bpu func: clk 1066.6 ps, 40651 instances, setup WNS -96.9 ps, hold WNS 13.0 ps at SS, 0 unconstrained endpoints
   readback sdc havelock_bpu shift: clk 10000.0 ps, 40651 instances, setup WNS 4263.6 ps, hold WNS 25.3 ps at SS, 1161 unconstrained endpoints
   pin_map seg_bank: 130 pins, die 130.464 x 86.400 um, east 130
   pin_map fusion: 391 pins, die 99.792 x 136.080 um, south 119, north 44, west 114, east 114
   pin_map havelock_bpu: 523 pins, die 376.758 x 183.060 um, south 405, north 93, west 25
   budget_table: 161 port groups, 37 between partitions (budgets havelock_bpu: 130 port groups passed, 31 failed)

The GDS cell counts include the via cells of the routes. Each level's GDS
placements equal its netlist's cells (seg_bank 46,531 standard cells and 4
SRAMs against 46,535 cells). The setup figures in ``func`` agree with the
sign-off runs of run 066 within 0.1 ps, and the budget check gives the 31
misses of run 066.

``make handoff-bad`` copies the LEFs, the Liberty files and the top netlist,
cuts the top's SS Liberty in half and runs the same read-back on the copy:

.. code-block:: text

   [ERROR STA-0164] build/handoff_bad/havelock_bpu/havelock_bpu_SS.lib line 5621, syntax error
   handoff-bad: the read-back failed on the cut Liberty

Faults met on the way
---------------------

* The SDC sessions first ran the final stage's constraint check, which
  stopped the ``shift`` SDC of seg_bank on 2,648 endpoints without a
  constrained path. The final stage runs that check in ``func`` alone, and
  sign-off times both modes, so the views are now written without it and
  the read-back counts those endpoints.
* The first comparison of LEF and Liberty pins failed at every level,
  since OpenSTA lists a bus as well as its bits and the models list VDD and
  VSS as pins. The read-back now compares bits and signal pins alone.
* The top's first abstract had its supplies only as slivers where the
  M1, M2 and M8 straps meet the die edge, and none on M9, where the bumps
  land. The M9 straps are now added to the pins.
* The far end of an input fed by another partition is that partition's
  clock pin when only startpoints are traced, so the budget table takes the
  partition pins in the whole cone as well.

========================================  ==============================  ================================================
View                                      Before                          After
========================================  ==============================  ================================================
Top LEF                                   none                            523 signal pins, VDD and VSS with the M9
                                                                          straps, 15 obstructions
Top Liberty                               none                            SS, TT and FF from the routed, extracted top
SDC by mode                               one SDC a level, mode from      ``func`` and ``shift`` written out for each
                                          ``SIGNOFF_MODE``                level
SRAMs in the GDS                          empty cells                     LEF abstracts (outline, pins, obstructions)
Pin maps                                  none                            130, 391 and 523 pins
Budgets as met                            one line a group in the check   161 groups with far ends and wire shares
Layout picture                            partitions as outlines          cells of every level and the SRAMs
========================================  ==============================  ================================================

Not done or not checked
-----------------------

* The hand-off GDS went through no DRC or LVS. It differs from the GDS
  that sign-off checked in run 066 by the SRAM abstracts alone, whose
  obstructions lie on datatype 3 and are no drawn layer.
* The top's timing model gives min and max clock tree paths of 83.4 and
  98.4 ps at SS, against a register mean of 503.3 ps in the final stage.
  Its clock arcs do carry the insertion (``clk`` to ``pred_valid`` 511.2 ps
  at SS), and the cause was not looked into. No path of the top's model
  was compared with the top's netlist timing.
* The TT and FF models were read and compared by pins only. The SDCs were
  timed at SS alone.
* The unconstrained endpoints of ``shift`` (2,648, 3,571 and 1,161) are
  counted, not judged.
* The pin maps and the budget table are not read back by a tool.
* The netlists keep the taps, fill and decaps, which have no Liberty, and
  no netlist without them is handed over.
