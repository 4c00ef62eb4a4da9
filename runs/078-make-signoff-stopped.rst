Release run at commit a6b49c1, ended by a machine stop
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
a6b49c1 with an empty build folder, from 05:23 UTC on 2026-12-22, on the
15-core machine. It held every commit after run 076 that changes the flow
or the sign-off configuration (the ECO's slew margin, the top's ECO off by
default, ``fetch_valid`` moved, channels of 7.58 um, the scan inputs listed
as a static crossing, and the top's sign-off run beside the own checks).
Trials of record 079 shared the machine with it.

The machine stopped at about 10:00 UTC, while the top's sign-off run was
still running (its mutants had passed), and every process of the run
ended with it. The build
folder was lost with the machine. So run 078 gave no verdict for the top,
the own ``checks-bad`` step did not run, and its ``--record`` rows were
not kept. It is not the release run. The figures below were read from the
run's results file and reports before the stop.

Verdict lines reached
---------------------

.. code-block:: text

   PASS build seg_bank
   PASS build fusion
   SIGNOFF FAIL seg_bank (not signed off): 25 passed; failed: electrical; open: slack
   SIGNOFF OPEN fusion
   PASS build havelock_bpu
   PASS own xcheck
   PASS own scan-cases
   PASS own scan-proof
   FAIL own check-levels
   FAIL own flat-timing
   FAIL own check-budgets
   FAIL own ir-havelock_bpu

seg_bank failed ``electrical`` only because its pending row had nothing
left under it: with the ECO's slew margin (commit b17e3b2) no pin exceeds
the slew limit. The row is gone from commit cff1c4d. fusion's verdict was
OPEN: every failure had its pending row.

Figures
-------

====================================  ==========================================
Item                                  Run 078
====================================  ==========================================
seg_bank setup at SS, sign-off        -21.6 ps, ``lookup_index[2]`` into
                                      ``u_row_buffer.written[15]`` (125 of 6,642
                                      endpoints); output setup -0.3 ps at
                                      ``train_seg_bits[12]``; hold passes
seg_bank final stage                  -23.0 ps / hold +3.5 ps, utilization 93.0%
                                      of its rows (flow report)
fusion                                the figures of run 076: 71 router
                                      violations (73 markers) at x 33 to 60 um,
                                      y 45 to 53 um; 17 LVS shorts; setup
                                      -69.5 ps, output -37.2 ps; hold -11.5 ps
                                      at FF and -5.7 ps at TT on scan inputs;
                                      clock slew 65.6 ps at TT at 10 pins;
                                      4 pins at up to 334.1 ps of slew
Top, global route                     setup -30.7 ps, TNS -0.09 ns (-203.6 ps
                                      before the repair)
Top, detailed route                   2 violations
Top, final stage                      setup -16.1 ps, hold +3.5 ps, 39,281
                                      cells, 89.9% of its own rows
Top clock insertion at SS             383.9 ps
check-levels                          utilization 60.91% and 60.76%; register
                                      means at SS: top 383.9, u_fusion 399.8,
                                      b0 383.3, b1 380.0, b2 413.3, b3 398.1 ps,
                                      spread 33.3 ps (at most 30); at FF spread
                                      29.2 ps, passes
flat-timing                           SS setup -43.9 ps, ``fetch_addr[6]`` into
                                      ``u_fusion`` (``u_row_buffer.entry_choice[2]``),
                                      TNS -0.685 ns; FF hold -11.4 ps inside
                                      ``u_fusion``; parasitics on every loaded
                                      net
check-budgets                         4 of 161 groups short: ``u_fusion``
                                      ``fetch_addr`` 21.4 ps, ``u_seg_bank0``
                                      ``train_tag`` 23.2, ``train_valid`` 12.9,
                                      ``fetch_valid`` 4.7 ps
ir-havelock_bpu                       VDD 5.78% (36.35 mV at the top's cells in
                                      the first row north of fusion), VSS
                                      2.38%, against 2.4%
====================================  ==========================================

Against run 076: the top's worst setup at global route went from -89.4 to
-30.7 ps and the flat setup from -74.6 to -43.9 ps, with ``fetch_valid``
no longer among the worst paths; budgets short went from 8 to 4 groups.
The top's VDD drop grew from 26.2 to 36.4 mV at its own cells: record 079
found the cause (the first row's rail beside a partition had no via stack)
and commit 822d322 mends it.

Not reached
-----------

* The top's ``signoff run`` (no verdict, no routing, DRC, LVS or slack
  items of the top).
* The own ``checks-bad`` step.
* The ``--record`` rows in ``runs/signoff.csv``.
