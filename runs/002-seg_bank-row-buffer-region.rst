seg_bank: row buffer kept in the east strip
===========================================

The first placed picture of seg_bank showed the row buffer and its late
select in the upper half of the NT column, about 40 um from the
``lookup_select`` pins on the east edge. The worst late-select path from
the select registers carried 180 ps of wire after the last multiplexer:

.. code-block:: text

   1   10.8   79.4  499.8 ^ _35422_/Y (INVx1_ASAP7_75t_R)
   1    1.3   67.6  567.5 ^ place7942/Y (BUFx6f_ASAP7_75t_R)
   1   10.2   35.2  602.7 ^ place4882/Y (BUFx6f_ASAP7_75t_R)
                0.7  603.4 ^ lookup_select[18] (out)
                     -303.4   slack (VIOLATED)

The Havelock-BPU design plan (section Floorplan) puts the row buffers and
the late select in the strip at the edge facing the middle, so we tried to hold them there with a placement region
over the north 55% of the east strip (odb region and group, members found
by instance name). Two member sets were tried: every cell of the row buffer
module, and only its entry, select and valid registers, so that the fill
multiplexers could stay near the macros.

In both runs, the first with the default region type and the second with
an inclusive one, global placement kept every other cell out of the region.
The members
were packed against its west side, toward the macro read data that fills
them, and no other cell entered the area. The fill nets (128 bits from each
interleave) outweigh the 32 late-select outputs, so the entries still sat
as far from the pins as the region allowed, and the cells displaced from
the strip lengthened other paths.

=====================================  ==========  ============  ============
Placed at SS, same netlist             No region   Whole module  Registers
=====================================  ==========  ============  ============
WNS (ps)                               -392.1      -575.2        -470.3
TNS (ns)                               -655.6      -826.5        -953.6
``lookup_hist`` to ``lookup_select``   -359.8      -487.0        -433.7
Cells placed in the region             none        396           262
=====================================  ==========  ============  ============

We keep the floorplan without a region. The late select needs fewer levels
between the select registers and the pins (today a 2-level buffer tree for
a fan-out of 128 and four gates of multiplexing), and a register for ``h2``
in the bank, before placement can close it. The picture shows the run with
the registers only in the region (green: table unit, yellow: row buffer).

The three runs took the working-tree RTL of one moment, synthesized once,
without timing repair at placement. Routing, the clock tree and hold were
not run.
