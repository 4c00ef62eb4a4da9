Write data from buffer state: seg_bank trial
============================================

The RTL of commit b2399b2 (plan, section Write data from buffer state)
built from synthesis to sign-off in a scratch build folder, on the flow of
commit c4b89f2 with one setting changed: seg_bank's SRAM clock pins aim at
the register mean (``cts_hung_offsets {fakeram_256x128 0}``) in place of
30 ps after it. The ECO stage was off, so the final figures are those of
the detailed route. A second build with the old target (-30) was stopped
after the clock tree.

Cause
-----

Run 091's worst paths ran from the prediction index through the
buffer-row compares into the write data: in seg_bank ``lookup_index[2]``
into ``u_row_buffer.written[15]`` (-21.6 ps, 125 endpoints), in fusion
``lookup_set[1]`` into ``u_fusion_odd.u_macro/wd_in[57]`` (-68.3 ps, 865
endpoints). The bank's SRAM clock stood 30 ps late for that path, and its
512 write-data pins then needed 3,389 hold cells.

Results
-------

The write data now come from buffer state, and the index reaches only the
address and write-enable pins and registers. Timing per pin group on run
091's routed bank (sign-off parasitics, SS), for reference:

.. code-block:: text

   PINS seg_bank SS addr_in* n=32 setup=43.6 hold=89.3
   PINS seg_bank SS wd_in* n=512 setup=-17.9 hold=72.8
   PINS seg_bank SS we_in* n=4 setup=7.8 hold=60.7
   PINS seg_bank FF wd_in* n=512 setup=208.2 hold=4.5

So with the write data off the index the SRAM clock could move to the
mean. The clock tree stage of the two trial builds:

===========================================  ============  ============
seg_bank, clock tree stage                   target -30    target 0
===========================================  ============  ============
SRAM clock pins from the mean, SS (ps)       +31 to +45    -3 to +5
setup WNS at SS (ps)                         -4.0          +0.2
hold WNS at FF (ps)                          +0.8          -0.7
hold cells after the stage                   about 1,400   974
utilization                                  55.9%         55.1%
register spread at SS (ps)                   53.9          66.4
===========================================  ============  ============

Against run 091 (same flow, old RTL), with the SRAM pins at the mean:

===========================================  ============  ============
seg_bank                                     run 091       trial
===========================================  ============  ============
setup WNS / TNS at placement (ps)            -19.0 / -805  -11.6 / -22
setup WNS at global route (ps)               -14.3         -14.4
setup TNS at global route (ns)               -0.552        -0.179
hold cells at global route                   3,389         1,342
utilization at global route                  60.7%         55.8%
cells at global route                        23,871        21,788
sign-off setup WNS at SS (ps)                -21.6 (ECO)   -32.9 (no ECO)
endpoints missing setup                      125 of 6,642  59 of 6,401
output setup at SS (ps)                      -0.3          -8.3
hold, every corner                           passes        passes
clock port skew at SS (ps, limit 53.3)       32.7          50.4
slew pins over 320 ps                        0 (ECO)       26 (no ECO)
===========================================  ============  ============

Sign-off lines of the trial (``signoff run --only
slack,clocks,electrical,routing``):

.. code-block:: text

   fail setup/func/SS: -0.032881 ns (at least 0), lookup_hist to u_row_buffer.lookup_select[0]$_DFFE_PP_/D; 59 of 6401 endpoints miss, by 0.7288 ns in all
   fail output_setup/func/SS: -0.008302 ns (at least 0), u_table_unit.lane[0].return_reader[4]$_DFF_P_/QN to train_seg_bits[0]; 1 of 66 endpoints miss
   pass port_skew/func/SS/clk 0.050437 ns (at most 0.05333), u_table_unit.older[38]$_SDFFE_PN0P_/CLK at 0.3439, mean 0.2935
   PASS  routing      6 of 6 items passed

Of the 1,342 hold cells left, 618 drive scan inputs (chain steps) and the
rest sit on short paths from inputs and registers into logic. None is on a
write-data pin's path alone.

What it shows and what it leaves
--------------------------------

The index cone no longer sets the bank's timing: 59 endpoints miss by 0.73
ns in all, against 125 by 0.61 ns, spread over the row buffer's late
select (``lookup_hist``), the lane state registers and the segment lanes.
Utilization at global route falls by 4.9 points, and the write-data pins
meet the macro's hold with the SRAM clock at the mean. The global route
read -14.4 ps where the routed bank reads -32.9 ps without an ECO, which
is the gap of record 093. The register spread rose from 49.7 to 66.4 ps at
the tree, since the four SRAM buffers now hang from the trunk net
(``clknet_0_clk_regs``), and the port skew (50.4 ps) is 2.9 ps inside its
limit. That spread, the ECO and the estimate gap are open. fusion was not built
on this flow, because its placement stopped on its fixed ``train_done``
registers (DPL-0033), which the floorplan's netlist repair had widened to
SDFHx4. The flow now takes fixed cells back to their own width after every
repair (commit f2a8d2b), and fusion's figures on this RTL are in record
094.
