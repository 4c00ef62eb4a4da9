seg_bank: clock tree and global route on the frozen RTL
=======================================================

The back-end stages of commit 4aab64d were run on seg_bank's placement of
the frozen RTL (commit 11da6f9, the placement of run 017), to see whether the
re-timed netlist still overflows on M6 as the one of record 041 did. The
picture is the placement the tree was built on.

Results
-------

====================================  =================  ==================
seg_bank                              Record 041         This run
                                      (RTL of 3e2eb47)   (RTL of 11da6f9)
====================================  =================  ==================
Setup WNS at SS after the tree (ps)   -61.4              -17.1
Setup TNS at SS after the tree (ns)   -28.2              -1.81
Hold WNS at FF after the tree (ps)    -28.5              -29.9
Hold buffers                          2,517              120
Insertion SS / FF (ps)                279.1 / 158.9      285.3 / 163.7
Register spread SS / FF (ps)                             68.9 / 48.8
SRAM clock pins from the mean, SS     +11.8 to +33.1     -19.7 to -10.6
Utilization after the tree            59.6%              56.9%
Global-route overflow                 1,095              4,807
  of it M6 / M4 / M2                  901 / 178 / 7      2,750 / 1,851 / 192
Setup WNS at SS on route wires (ps)   -388.1             -381.0
Hold WNS at FF on route wires (ps)    -107.4             -236.3
====================================  =================  ==================

The tree itself is better on the new netlist: setup after the tree is
inside the placement target and hold repair needed 120 buffers in place of
2,517. Global route is worse. The congested gcells of
``reports/congestion.rpt`` lie almost all between x = 90 and 110 um
(2,306 of 2,387), at the pin edge of the eastern macro pair and the strip of
port registers, row buffers and late select beside it. Their nets are the
macro read and write data (``u_nt_odd.rdata``, ``u_nt_odd.wdata``) and the
lane outputs (``train_seg_bits``), all horizontal, where M2, M4 and M6 are
the only horizontal layers and the macros block M2 and M4.

Not run and open
----------------

* No repair on the route wires, no detailed route, fill or GDS, since the
  route overflows.
* The cause points at the floorplan of the eastern pin edge (the width of
  the strip in front of the pins and the placement density there), not at
  the flow's layer settings. No change was tried.
