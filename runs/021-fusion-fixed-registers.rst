fusion: netlist repair and fixed registers
==========================================

Run 020 left fusion at -148.2 ps at SS. Two causes ran through most of the
1,356 failing endpoints:

* abc maps the cones behind the late inputs for area, because it takes every
  input as arriving at the clock edge. The set select alone took about
  300 ps of the read index, mapped as OR4, OA22, AND5 and AND3 gates.
* Placement pulled registers away from the pins that their late cones start
  from. The per-set histories went to the west end of the band, so
  ``lookup_set`` crossed 110 um of unbuffered wire before its first gate:

.. code-block:: text

   240.0 lookup_set[1]
   363.4 _32054_/A  (9.3, 72.9)   INVx4, first load of the pin
        -121.2 slack (VIOLATED)   at u_fusion_odd.u_macro/we_in

  The fusion entries, the choice entries and picks, the fusion unit's tag
  and row addresses and the done registers did the same toward their loads.

Changes
-------

* The floorplan repairs the netlist's timing against the SDC before
  placement, with a 100 ps margin for the wire to come, as seg_bank does
  (run 012). Unplaced, the worst slack went from -130.6 to +8.4 ps.
* Registers whose late cone starts at a pin are placed and fixed in the
  floorplan: the per-set histories, the fusion unit's tag and row addresses
  and the done and idle registers at the foot of the column under the south
  pins, and the prediction registers, the choice picks and both entries in
  the band where the bank selects enter. The column rows are cut for the
  macros before, so that those registers lie in rows that keep their cut.
* The choice picks are registered again when the block is taken, from both
  entries settled ahead of the late fetch bits, since the picks computed in
  the late-select cycle put the choice entries at the north corners on the
  path to ``lookup_taken``.
* The growth allowance is 8%, since with the scan chains stitched the SI
  ties are gone and placement adds about 7%.

Results
-------

Runs 5 to 8 of this round take the table unit of a5902f2 and the stitched
scan chains. Run 5 added the netlist repair to run 020. Runs 7 and 8 were
placed after the SDC moved ``fetch_valid`` to 783.3 ps. Run 7 added the set
histories and the late-select registers, and run 8 is this record.

========================================  ==============  ==============  ===============
Placed at SS (flow report)                Run 020         Run 5           Run 8
========================================  ==============  ==============  ===============
Setup WNS (ps)                            -148.2          -123.7          -68.8
Setup TNS (ns)                            -84.2           -76.9           -24.6
Failing endpoints                         1,356           1,408           846
``lookup_set`` to the fusion macros (ps)  -140.3          -121.2          -67.6
``lookup_taken`` (ps)                     -90.1           -123.7          -68.8
Fetch copies to the choice picks (ps)     met             met             -10.0
Segment store to the row states (ps)      -148.2          -101.0          met
``rst_n``, worst endpoint (ps)            -97.8           -46.8           -18.5
Hold WNS at FF, ideal clock (ps)          -3.7            -5.9            -5.7
Utilization                               53.3%           51.4%           54.1%
Cells placed                              40,707          36,049          36,188
Cell area (um2)                           5,030.0         4,848.6         4,871.4
Vt share R / L / SL                       68 / 30 / 2.4%  62 / 34 / 4.4%  62 / 32 / 6.6%
Mapped cells                              32,103          32,750          32,750
Flops                                     5,043           5,049           5,049
Outline (um)                              99.792 x 140.4  99.792 x 140.4  99.792 x 136.08
========================================  ==============  ==============  ===============

Run 7 came out at -76.2 ps and -21.7 ns. Run 8 moved the fetch copies to
the choice picks from -63.7 to -10.0 ps and the done outputs from -35.4 to
-13.4 ps.

What is left
------------

The target of -53 ps is missed by 15.8 ps, in two groups:

* The read index, 461 macro pins and about 100 unit registers from -67.6 ps.
  ``lookup_set[2]`` drives 20.9 fF from the port (83.4 ps), and the set
  select, the unit's compares and the 256-bit write data select follow.
* ``lookup_select`` and ``lookup_hist`` to ``lookup_taken``, one endpoint,
  -68.8 ps, 13 gates from the west edge to the south pin.

The lanes to the segment store are at -54.9 ps, against their 256.6 ps
share.

What failed or was not checked
------------------------------

* Run 6 was stopped when the SDC on main moved ``fetch_valid`` to 783.3 ps,
  and run 3, which removed the synthesis buffers, stopped in detailed
  placement (run 020).
* Placements of near-identical netlists still differ by tens of ps, so the
  gain of each change above is not separated.
* Clock tree, hold repair and routing were not run. SRAM delays come from the
  typical-only fakeram view with a 10% derate.
* The picture shows the choice unit (green), the fusion unit (yellow), the
  row buffer (magenta) and the prediction registers (cyan), with the fixed
  blocks of the band in the middle.
