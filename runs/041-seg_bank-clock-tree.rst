seg_bank: clock tree and global route
=====================================

The clock tree stage builds the tree on the placed bank (RTL of commit
3e2eb47, placed SS WNS -50.8 ps, 3,028 scan flops in chains of 1,514), with
BUFx12f_ASAP7_75t_L at the root and in the tree and the clock wires
estimated at M5's resistance. It then reads the SDC again with the tree in
place, repairs setup and hold at SS and FF, and legalizes.

SRAM clock pins
---------------

The tree builder would put the four SRAMs on a macro tree of their own. The
stage takes their clock pins off before the tree is built and then feeds
each pin from a buffer of its own, driven by the net above the nearest leaf
of the free-running register tree (a leaf behind a clock gate would stop the
SRAM with the gate). The buffer moves one level further up only when that
brings the pin nearer the register mean, which it did for none of the four.

=====================================  ==================  ==================
SRAM clock pin offset from the mean    Pin on nearest      Buffer of its own
                                       leaf net            (this run)
=====================================  ==================  ==================
u_t_even, SS / FF (ps)                 +72.6 / +56.1       +23.4 / +23.4
u_nt_even                              +57.4 / +41.9       +21.4 / +21.4
u_t_odd                                +38.3 / +24.3       +11.8 / +12.2
u_nt_odd                               +33.3 / +19.7       +32.2 / +33.1
=====================================  ==================  ==================

The first column is the bank netlist of run 040, before repair, and the
second is this run after repair and legalization. The port-register window
of design review R8 is 53.3 ps (5% of the period), which every pin now
meets at both corners. The pins stay later than the mean, which costs the
SRAM input hold below.

Results
-------

.. code-block:: text

   insertion_ss_ps 279.1      register_spread_ss_ps 50.7
   insertion_ff_ps 158.9      register_spread_ff_ps 47.3
   [INFO RSZ-0032] Inserted 2517 hold buffers.
   setup_wns_ss_ps -61.4  setup_tns_ss_ps -28228.3  hold_wns_ff_ps -28.5

=================================  ===========  ===============  ==============
seg_bank                           Placed       Clock tree,      Global route,
                                                repaired         before repair
=================================  ===========  ===============  ==============
Setup WNS at SS (ps)               -50.8        -61.4            -388.1
Setup TNS at SS (ns)               -10.8        -28.2            -255.5
Hold WNS at FF (ps)                -6.6 ideal   -28.5            -107.4
Cell area (um2)                    2,836.9      3,237.3
Utilization                        52.2%        59.6%
Cells                              20,173       23,365
Overflow                                                         1,095
=================================  ===========  ===============  ==============

Setup repair after the tree took 10% of the 2,142 failing endpoints (-105.7 ps before repair) and
left -61.3 ps, with the worst paths from the lane registers through the
table unit. Hold repair inserted 2,517 buffers for 1,662 failing endpoints,
against the 600 to 900 that R8 budgets for the SRAM inputs. The worst
endpoints before repair were SRAM write data pins (-59.3 ps at u_t_even
``wd_in[57]``), where 50 ps of SRAM hold and 5 ps of margin meet SRAM clocks
12 to 33 ps later than the mean. We did not count how many of the buffers
sit on SRAM inputs. Hold
repair before the tree's buffers were legalized reached +5.0 ps and lost it
in the legalization that followed (-26.6 ps), so the stage now legalizes
first. The -28.5 ps that is left is on u_nt_odd write data, whose SRAM
clock buffer drives its pin through 79.9 ps at FF after legalization moved
it away from the pin.

Global route (M2 to M6, adjustment 0.2) left 1,095 overflows, 901 of them on
M6, the only horizontal layer over the macros, and 178 on M4. The first try
ran over 15 minutes in the router's extra iterations, which took the tree's
double-spacing rule off one clock net at a time (GRT-0273), so the stage now
takes the rule off every clock net first. Repair on the global-route wires
made no progress in 12 minutes with congestion and was stopped, so the stage
now repairs only a route that is free of overflow. A second global route of
the same database, without repair, left 1,128 overflows, SS WNS -257.3 ps
and FF hold -67.0 ps. On its wires the insertion read 368.6 ps at SS and
213.5 ps at FF, with the registers spread over 147.4 ps, since the clock
nets detour through the congestion as well.

The scripts after global route were tried on this database outside the
flow. Fill, the final database and netlist, the LEF abstract and the stream
to GDS ran on the global-route database. A detailed route of three
iterations on the congested guides left 9,852 violations after the first
iteration, so it says nothing of routability beyond the overflow. The scan
shift of the netlist written there (after the tree, hold repair and fill)
passed:

.. code-block:: text

   scan_in[0] to scan_out[0]: 1514 flops, true
   scan_in[1] to scan_out[1]: 1514 flops, true
   scan_shift: PASS 2 chains, 3028 scan flops, 1730 cycles

Not run or not met
------------------

* The flow stops before detailed route on the overflow and the setup
  miss, so there is no routed database, extraction, Liberty view or
  sign-off run of the bank. The test above had no detailed wires, and
  extraction on it found nothing to extract.
* Hold at FF and the SRAM hold budget of R8 are not met.
* The bank RTL changed again on main while this ran, so these figures
  belong to commit 3e2eb47.
