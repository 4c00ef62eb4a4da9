seg_bank: scan chains stitched at placement
===========================================

Synthesis swaps every flop for an SDFH with ``SI`` tied low, and the
floorplan gives each ``SI`` a tie cell of its own. The placement script now
stitches the two chains of the level between the first global placement
(``-skip_io``) and the timing-driven one. The open chains are the
``scan_in`` bits whose net has no load yet and whose ``scan_out`` bit is
tied, so the same script serves the partitions (bits 1 and 0) and the top
(bits 11 and 10).

The flops are split by height into two halves of equal count, one a chain.
Each chain runs out from the pin edge along the lower half of its flops and
back along the upper half, snaking through columns 4 um wide, so that both
ends lie near the scan pins. The ``SI`` tie cells are deleted, and the last
``QN`` drives ``scan_out`` through the buffer that the tie fed. SDFH has only
``QN``, so every flop inverts, and a chain of odd length inverts its data.

The first attempt stitched after the timing-driven pass and stopped in
``repair_design``:

.. code-block:: text

   scan: 2995 flops in chains: scan_in[0] 1498, scan_in[1] 1497
   Signal 11 received
    2# odb::dbITerm::getInst() const
    5# rsz::RepairDesign::repairDriver(...)

The timer had built its graph during the timing-driven pass, and the tie
cells deleted through odb left stale pins in it. Stitching before that pass
avoids the crash, and the timing-driven pass then places the chains too.

=====================================  ==============  ===============
seg_bank, main build netlist    Unstitched      Stitched
=====================================  ==============  ===============
Setup WNS at SS, placed (ps)           -143.5          -164.4
Setup TNS at SS, placed (ns)           -315.7          -324.8
Hold WNS at FF, ideal clock (ps)       5.1             -10.9
Cell area (um2)                        2,977.6         2,869.1
Utilization                            55.2%           53.1%
Cells                                  24,080          21,261
Chains (flops)                         none            1,498 and 1,497
=====================================  ==============  ===============

The unstitched column is the flow report of the main build, and the
stitched one ours on the same netlist. The loss of 21 ps at SS is within the
spread between placements of this netlist. The cell count falls by the
2,995 ``SI`` tie cells, less the repair buffers that the scan nets took.

``scripts/scan_shift.py`` shifted a random pattern through both chains of
the main build's placed bank, stitched the same way in a scratch session,
with the ASAP7 cell models read from the platform at run time. It found
1,498 flops (true) and 1,497 (inverted), all 2,995 of the netlist, in
3 min 49 s of Icarus. On the broken case in ``tests/cases/scan`` it fails.
The bank RTL of commit 3e2eb47 (run 041) placed its 3,028 flops in chains of
1,514 and 1,514.
