fusion: outline from the measured area
======================================

The fusion floorplan follows the Havelock-BPU design plan (section
Floorplan). The two fusion macros lie along the north edge, flush with the
west and east edges, and face the column between them. The two choice macros
stand below them at the sides and face the middle. The band below the choice
macros holds the late select, next to the bank pins on the west and east
edges and to the top region under the south edge. The prediction pins are on
the north edge above the column, and every port from the top region is on
the south edge between the choice macros.

The plan's first outline, 88 x 103.4 um, rested on 2,570 um2 of cells.
Synthesis of the fusion RTL gave 32,586 cells and 4,462 um2 (4,793 flops,
21 clock gates, 18.7% LVT). At 88 um, the utilization target with the 20%
growth allowance needs a die 162 um high, which leaves about 21 um of the
182.8 um die (two banks and a 10 um channel) for the top region below
fusion. We widened fusion to 99.792 um, the two fusion macros and a
33.3 um column, and let the utilization set the height.

=============================  =================  ==================
Item                           Plan's outline     Measured, placed
=============================  =================  ==================
Cell area after synthesis      2,570 um2 (est.)   4,462 um2
Outline                        88 x 103.4 um      99.792 x 142.56 um
Fusion column                  21.5 um            33.3 um
Band under the choice macros   not fixed          53.5 um
Utilization after placement    56% (target)       52.5%
Top region under fusion        75.6 um high       40.2 um high
Setup WNS at SS                                   -1,094.9 ps
Setup TNS at SS                                   -2,990.8 ns
Hold WNS at FF, ideal clock                       10.0 ps
=============================  =================  ==================

Global placement ended at a routability estimate of 0.92, against 0.74 in
seg_bank, because both fusion macros put 520 pins each on the 46.8 um edges
that face the column. Global routing was not run, so the congestion at
those edges is unmeasured.

Timing repair at placement (the worst tenth of 4,626 failing endpoints)
moved the worst slack from -1,211 to -1,090 ps before detailed placement.
The worst paths belong to the RTL:

* ``train_seg_tag1[1]`` to ``u_fusion_unit.lane[1].row[3].row_bits[243]``,
  -1,095 ps. The segment lanes from the banks reach the fusion training in
  the cycle they arrive.
* ``train_seg_valid2[0]`` to ``u_fusion_odd.u_macro/we_in``, -988 ps.
* ``lookup_set[0]`` to ``u_fusion_odd.u_macro/wd_in[13]``, -724 ps.
* ``lookup_select2[27]`` to ``lookup_taken``, -396 ps, and ``lookup_hist``
  to ``lookup_taken``, -381 ps, against fusion's 426.6 ps share of the late
  select to ``H``.
* ``rst_n`` to ``u_select.pred_snapshot[31]``, -252 ps.

The picture marks the registers of the choice unit (green), the fusion unit
(yellow), the row buffer (magenta) and the prediction registers (cyan).

The height moves with the RTL, and the top region with it. A later netlist
with registered segment lanes and clock gates inserted in synthesis (31,083
cells, 4,304 um2, 70 clock gates) placed in 99.792 x 138.24 um at -489.3 ps
and a routability estimate of 0.93. Its worst path runs from ``lookup_set[2]``
to ``u_fusion_unit.lane[1].trained[3]``, and ``lookup_hist`` to
``lookup_taken`` stands at -393.6 ps. The clock tree, routing and hold
repair were not run.
