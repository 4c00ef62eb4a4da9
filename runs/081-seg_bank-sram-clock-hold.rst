seg_bank utilization: the SRAM clock pins at the registers' mean
================================================================

A trial on a copy of the release run's placed seg_bank (run 080, commit
cff1c4d), in a scratch build folder, with ``make -o
build/seg_bank/4_place.odb grt-seg_bank`` so that only the clock tree and
global route ran again. It is the first attempt on the utilization class.

Cause under trial. Run 080's seg_bank grows from 57.3% at the tree to
60.7% at global route, where hold repair puts in 1,735 hold buffers on 568
endpoints (hold -61.4 ps before repair). The worst hold path at the tree
ends at an SRAM write-data pin: the SRAM clock pin stands 63 ps after the
launching register at FF, against a library hold time of 50 ps at the
fakeram. The SRAM pins aim 30 ps after the registers' mean
(``cts_hung_offsets`` in ``flow/seg_bank/settings.tcl``, run 070).

Change. ``cts_hung_offsets {fakeram_256x128 0}``: the pins aim at the mean.

Results (``reports/cts.txt``, ``reports/grt.txt``, ``logs/5_cts.log``,
``logs/6_1_grt.log``):

.. code-block:: text

   macro u_nt_even.u_macro/clk SS +13.8, FF +16.8 ps from the mean
   macro u_nt_odd.u_macro/clk SS +1.3, FF +4.8 ps from the mean
   macro u_t_even.u_macro/clk SS +15.3, FF +18.3 ps from the mean
   macro u_t_odd.u_macro/clk SS +6.7, FF +10.1 ps from the mean
   [INFO RSZ-0046] Found 1170 endpoints with hold violations.      (tree)
   [INFO RSZ-0032] Inserted 2501 hold buffers.                     (tree)
   grt: before repair setup_wns_ss_ps -42.0 setup_tns_ss_ps -4929.5 hold_wns_ff_ps -0.3
   [INFO RSZ-0032] Inserted 3 hold buffers.                        (global route)

==================================  ==================  ==================
seg_bank                            run 080 (-30 ps)    trial (0 ps)
==================================  ==================  ==================
Hold buffers, tree + global route   19 + 1,735          2,501 + 3
Utilization at global route         60.7%               59.5%
Setup WNS at SS, global route (ps)  -14.3               -30.0
Setup TNS at SS, global route (ns)  -0.55               -4.00
Hold WNS at FF, global route (ps)   +2.7                +2.8
==================================  ==================  ==================

The trial takes 1.2 points of utilization off at global route but costs
15.7 ps of setup, and it puts in more hold buffers, not fewer: with the
SRAM clocks earlier, hold at the tree fails at 1,170 endpoints. The worst
hold path left after the tree's repair is a scan input between table rows
(``row_bits[250]`` to ``row_bits[228]/SI``); which endpoints failed before
the repair, and why fewer buffers' worth of area stands at global route
despite more buffers, were not read. The SRAM lead is not shown to be the
main cause of the growth. The setting stays at -30 ps. The trial was not
routed, so its sign-off figures are not known.
