fusion: clock tree
==================

Fusion was placed with the stitched chains (4,889 flops in chains of 2,445
and 2,444) on the RTL of commit 3e2eb47: SS WNS -199.0 ps, TNS -399.8 ns,
FF hold -5.6 ps with an ideal clock, 50.1%, 35,382 cells. The clock tree
stage of run 041 then built its tree. The four SRAM clock pins were fed by
buffers of their own from the register tree, although fusion may clock its
SRAMs early, because no port path ends on them.

.. code-block:: text

   insertion_ss_ps 293.2      register_spread_ss_ps 51.5
   insertion_ff_ps 163.9      register_spread_ff_ps 35.1
   macro u_choice_even.u_macro/clk SS +27.9, FF +26.5 ps from the mean
   macro u_fusion_even.u_macro/clk SS +36.5, FF +34.3 ps from the mean

Before repair the tree left SS WNS -430.6 ps and TNS -671.8 ns over 4,423
endpoints, the worst a clock-gating check (``_56350_/ENA``). A clock gate's
clock arrives one gated subtree ahead of the registers that launch its
enable. On the bank netlist of run 040 the same check read 337.9 ps at the
launching register, 231.3 ps at the ICGx2 and 84.2 ps of ICG setup at SS,
so such a path loses about 190 ps against an ideal clock.

Setup repair did not finish. With 10% of the endpoints and no bound it ran
50 minutes without a progress line, and with 2% of the endpoints, 1,000
moves and no gate cloning another 15 minutes, and both were stopped. The
stage defaults are now the second set. A third try on the same placement,
after main's fusion settings had added SLVT to the placement flavours, stopped
in the tree builder (signal 11 in ``rsz::Resizer::cellVTType``), since the
placed database no longer matched the settings. Hold repair, legalization
and the later stages were not reached, and the fusion RTL has changed on
main since.

=================================  ============  ==================
fusion                             Placed        Clock tree,
                                                 before repair
=================================  ============  ==================
Setup WNS at SS (ps)               -199.0        -430.6
Setup TNS at SS (ns)               -399.8        -671.8
Failing endpoints                                4,423
Insertion SS / FF (ps)                           293.2 / 163.9
SRAM clock offsets at SS (ps)                    +24.1 to +36.5
=================================  ============  ==================
