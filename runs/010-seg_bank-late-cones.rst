seg_bank: late cones of the table unit
======================================

The netlist of commit b8740a0 placed at -143.5 ps at SS, with 3,045 failing
endpoints. The worst paths ran about 28 cells deep from the table unit's
``arrive`` register through the age order and the arbitration to the
buffer-row states and, through the take-over row select, into the row data
that feeds the trainer:

.. code-block:: text

   Startpoint: u_table_unit.arrive[1]$_SDFFE_PN0P_
   Endpoint: u_table_unit.lane[1].trained[2]$_SDFF_PN0_
    0.0    0.0 ^ u_table_unit.arrive[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
   85.8   85.8 v u_table_unit.arrive[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   28.6 1073.7 v _25728_/Y (OAI22x1_ASAP7_75t_L)
   55.1 1128.7 v _26364_/Y (OA211x2_ASAP7_75t_L)
   32.7 1161.4 v _26367_/Y (OA21x2_ASAP7_75t_L)
             -143.5   slack (VIOLATED)

Three other groups failed by 110 to 139 ps. ``rst_n`` reached the 552 macro
pins through the clear walk's multiplexers with 303 ps to do it. The
prediction index ran through its compares, a 256-bit select and the walk
multiplexer into ``wd_in``. The macro read data ran through the segment
probes into ``train_seg_bits``.

We changed the RTL so that each late signal meets fewer gates, and the
ports behave as before:

* The age order is a register, loaded with the order that follows each
  command, in place of a decode of ``arrive`` in every cycle.
* The terms that depend only on the state at the start of the cycle (the
  oldest readable and forwardable tags, the first free and first writable
  rows, the update choice without a prediction, the write-data select) are
  kept as nets. Yosys then hands the decisions that take the prediction
  index to abc as a cone of their own, and the index compares land near its
  end. In unplaced trials at SS the kept nets were worth 30 to 80 ps of
  worst slack, though abc's result moves by tens of ps with small edits.
* The oldest readable tag and the first writable row are ANDed with the
  per-tag and per-row index compares, in place of a multiplexed address and
  a second compare.
* The trainer's row comes from the training row alone. The row that a
  take-over would take has its own select, which only the probes read.
* The reader tag is registered at its read and picks its probes in the
  return cycle. A tag is not reused before it has trained, so its fields
  are the same in both cycles.
* The macro pins take the walk register and not ``rst_n``. At the first
  edge that samples ``rst_n`` low the macros finish the access that the
  unit chose. The walk rewrites every row before any read (interface
  specification, section Reset and clear walk), so no port sees it.
* The row buffer loads the written row with every prediction read, since
  it is used only after a write.

In the flow settings the flops are LVT (``synth_vt {L R}``) and placement
repair may use SLVT (``place_vt {R L SL}``).

==========================================  ==============  ==============
Placed at SS (flow report)                  Commit b8740a0  This run
==========================================  ==============  ==============
Setup WNS (ps)                              -143.5          -17.5
Setup TNS (ns)                              -315.7          -0.90
Failing endpoints (placed database)         3,045           113
Hold WNS at FF, ideal clock (ps)            5.1             -8.2
Utilization                                 55.2%           54.5%
Cells placed                                24,080          23,202
Cell area (um2)                             2,977.6         2,963.3
Vt share R / L / SL                         86 / 14 / 0%    61 / 30 / 9.5%
Mapped cells, flops                         16,404, 2,995   16,396, 3,028
Outline (um)                                128.304 x 86.4  128.736 x 86.4
==========================================  ==============  ==============

The worst path left is the trainer's own select, from the training row's
owner through the tag fields and the counter select to ``row_bits``:

.. code-block:: text

   Startpoint: u_table_unit.lane[1].reading[0]$_SDFF_PN0_
   Endpoint: u_table_unit.lane[1].row[3].row_bits[141]$_DFFE_PP_
   61.9  819.5 ^ place7075/Y (BUFx2_ASAP7_75t_L)
   84.6  904.1 ^ _25404_/Y (XNOR2x2_ASAP7_75t_R)
   48.9  953.0 ^ place6647/Y (BUFx2_ASAP7_75t_L)
   61.5 1014.5 ^ _25688_/Y (AO21x1_ASAP7_75t_R)
              -17.5   slack (VIOLATED)

The other failing groups are ``train_seg_bits`` (-17.1 ps), the row states
``held``, ``pending``, ``dirty`` and ``trained`` (-14.8 to -7.7 ps), the late
select (-10.2 ps) and ``we_in`` of NT_O (-5.5 ps).

Hold at FF is now -8.2 ps before any hold repair, on the macro data pins
(``row_bits`` through two SLVT gates into ``wd_in``, against the fakeram's
50 ps hold). These are the pins that the budgeted hold buffers serve.

The ten bench runs pass. A scratch bench, not kept, placed the RTL of commit
b8740a0 beside the new one in every bank and in fusion and compared their
outputs in every cycle of the ten runs, and found no difference. The mutant
run was not repeated for this record. Clock tree, routing and hold repair
were not run, and the SRAM delays come from the typical-only fakeram view
with a 10% derate. The picture is this run (green: table unit, yellow: row
buffer).
