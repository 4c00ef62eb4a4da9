Wire parasitics before routing: layer values and the SDC at global route
========================================================================

Run 091's fusion read -27.0 ps of setup at global route and -68.3 ps at
sign-off (-69.7 ps in the flow's own final report, worst path lookup_set[1]
to u_fusion_odd.u_macro/wd_in[57]). We timed 091's global-route database
again with each cause taken in turn. All of these use the same netlist:

========================================================= ======== ===========
Parasitics and SDC order, 091's 6_1_grt.odb               WNS ps   TNS ps
========================================================= ======== ===========
Kit values, SDC read before the estimate (the grt stage)   -27.0     -3,516.4
layer_rc.tcl, SDC read before the estimate                -33.7     -7,703.0
Kit values, SDC read after the estimate                   -50.7    -14,779.9
layer_rc.tcl, SDC read after the estimate                 -56.4    -21,500.1
Worst-path C fit, SDC read after the estimate             -69.3    -32,116.6
Extracted (6_final.spef), SDC read after the SPEF         -69.7    -22,750.4
========================================================= ======== ===========

The largest part of the gap is not in the wires. The grt stage reads the SDC
before it has any parasitics, so at_mean_arrival picks as its reference the
register that is at the mean clock arrival with no wire on the clock tree.
With the estimated wires that register is early. On the path to
u_fusion_even.u_macro/wd_in[33] the input delay counts from 344.9 ps at
global route and from 370.6 ps on the extracted layout, and that alone is
25.7 ps of the path's 42.6 ps. Read after the estimate, as the ECO and final
stages already do, the SDC moves the global route's figure by 23.7 ps. The
clock tree stage reads it again before its placement estimate too.

The layer values then take 5.7 ps of the remaining 19.0 ps and bring the TNS
to within 6% of the extracted one. A fit on the worst paths' nets alone
would close the WNS as well, but it reads the TNS 41% heavier than the
extraction and rests on 107 nets for M6, so the flow takes the fit over all
signal nets. The rest is local to the worst paths. Their nets carry more
coupling than the average net, and the macros' capture clock reads 9 ps later
on the estimate than on the extraction.

We then reran fusion's global route from run 091's 5_cts.odb with
layer_rc.tcl (make -o build/fusion/5_cts.odb grt-fusion). Detailed routing
was not run, so the new database has no sign-off figure.

================================= ========== ================ ============
Global route, fusion              Run 091    With layer_rc    Also SDC
                                                              after (1)
================================= ========== ================ ============
Setup WNS before repair (ps)      -69.5      -74.7            -81.3
Setup TNS before repair (ps)      -22,561.7  -34,480.4        -54,920.4
Setup WNS at the end of repair    -24.1      -21.2            -44.3
Setup WNS, stage report (ps)      -27.0      -28.2            -57.3
Setup TNS, stage report (ps)      -3,516.4   -4,567.2         -20,649.6
Hold WNS at FF, stage report (ps) -6.6       -10.0            -3.9
Cell area (um2)                   5,466.0    5,466.6          5,469.6
================================= ========== ================ ============

(1) A scratch copy of grt.tcl that reads the SDC after each global-route
estimate, as the flow now does.

Lines from the logs::

  run 091:      grt: before repair setup_wns_ss_ps -69.5 setup_tns_ss_ps -22561.7 hold_wns_ff_ps -25.6
  layer_rc:     grt: before repair setup_wns_ss_ps -74.7 setup_tns_ss_ps -34480.4 hold_wns_ff_ps -24.0
  SDC after:    grt: before repair setup_wns_ss_ps -81.3 setup_tns_ss_ps -54920.4 hold_wns_ff_ps -27.4

With layer_rc.tcl alone the stage still reports about -28 ps, because the
repair works to the same lighter budget at the ports. The hold repair at
global route inserted 3 buffers where run 091's inserted 327, and the hold
figure after the second route is 3.4 ps worse (RSZ-0064, hold not repaired
within its margin).

The flow now takes both (commit f2a8d2b): ``flow/common/layer_rc.tcl``
after the kit's values in every stage, and the SDC read after the first
estimate at the clock tree and global route. On the RTL of record 092 the
global route then reads, before its repair and at its end:

.. code-block:: text

   seg_bank  grt: before repair setup_wns_ss_ps -19.6 setup_tns_ss_ps -294.5 hold_wns_ff_ps -32.3
             stage report       setup -10.9 ps, TNS -0.094 ns, hold -24.0 ps, utilization 55.9%
   fusion    grt: before repair setup_wns_ss_ps -36.0 setup_tns_ss_ps -1483.7 hold_wns_ff_ps -4.8
             stage report       setup -19.7 ps, TNS -0.035 ns, hold -1.7 ps, utilization 58.8%

Those builds were not routed in detail, so the gap to sign-off on the new
RTL is measured only by the release run (record 095).

Not checked:

- No detailed route, extraction or sign-off of the new global routes, so the
  sign-off effect of the change is not measured.
- Placement and the clock tree were not rerun with the new values, and
  neither were seg_bank or the top. M7 (the top's) was not measured.
- The fit is of net totals. It does not separate the extractor's own
  per-width tables or coupling by neighbour.
- scripts/ (IR power, budgets, levels and flat views) still source only the
  kit's values.
- Reading the global-route estimate back through its own SPEF times 8 ps
  lighter than the in-session estimate (-42.3 against -50.7 ps), and the
  split of the wire part between clock and data nets (about 4 and 24 ps)
  rests on such SPEFs.
- The grt stage's final estimate warns EST-0026 (missing route to pin) over
  1,000 times, in run 091 and here. A fresh session on 091's 6_1_grt.odb
  gives no such warning and the same -27.0 and -3,516.4 ps, but the cause
  was not looked into.
