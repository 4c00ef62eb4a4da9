havelock_bpu: clock tree on placed partition views
==================================================

The top's clock tree was tried on the placed top of the main build (19:22)
with the partition views written from placement. The top's own chains were
open in that database, and the clock tree stage stitched them before the
tree (1,092 flops, chains of 546 on ``scan_in[11]`` and ``scan_in[10]``).

With the tree builder's default, each partition clock pin takes the clock
tree path of its view as insertion delay. The views were written with an
ideal clock and carry 0 ps as the minimum and 382.8 ps as the maximum of
that path, and the latency balancing inserted 801 delay buffers:

.. code-block:: text

   [INFO CTS-0036]  inserted 801 delay buffers
   insertion_ss_ps 3581.2
   macro u_seg_bank0/clk SS -2134.4, FF -1173.3 ps from the mean
   macro u_fusion/clk SS -1213.3, FF +337.9 ps from the mean

Without insertion delays (``-no_insertion_delay``) the registers' mean is
sane but the macro tree clusters the five partition pins with a diameter of
276 um, and the pins are clocked late:

=======================================  ===================  ======================
Top tree on placed views                 Views' insertion     No insertion delay
=======================================  ===================  ======================
Insertion at SS / FF (ps)                3,581.2 / 2,177.5    233.6 / 134.2
Register spread at SS (ps)               41.9                 327.2
Partition pins from the mean at SS (ps)  -2,134 to -360       +287 to +1,373
=======================================  ===================  ======================

Neither tree can be used, and both runs were stopped before repair. The
partitions' own insertion is about 280 ps at SS and 160 ps at FF (runs 041
and 042), so their clock pins must be about that much ahead of the top's
registers. Two things are open: views written from the routed partitions,
whose clock tree path is the propagated one at each corner, and feeding
each partition pin from a branch of the top tree chosen for an arrival of
the top's mean less the view's latency, as the SRAM pins are fed in the
partitions. Routing, GDS and sign-off of the top were not run.
