havelock_bpu: budget coverage on the placed top
===============================================

The top's own timing reads each partition through its timing model, so a
path into a partition passes when the partition happens to be fast inside,
even if the top spent more than the partition's input delay allows. We
checked the budgets themselves with ``make check-budgets`` on the placed top
of run 006 (``build/havelock_bpu/4_place.odb``, ideal clocks, the top's
parasitics from the placement estimate).

.. image:: 051-havelock_bpu-budget-coverage.png

The check reads each partition's port delays as OpenSTA reads its SDC
(written out by the levels check from the partition's placed database).
It then puts the budgets on the partition pins in the top:

* an output starts at the period less 30 ps of uncertainty less its output
  delay, so the partition's own share is spent exactly;
* an input becomes an endpoint that must be reached by its input delay;
* the partitions' cell delays are derated to zero and their input checks
  are cut, so the timing models only drive the top's wires.

Both count from the mean register clock of the partition, which is the
clock pin's arrival plus the partition's own insertion once the trees
exist. A partition pin without a budget fails.

Result
------

135 of 161 port groups pass. Every bank and fusion port has a budget.

.. code-block:: text

   FAIL  u_seg_bank2  fetch_valid            input   680.0 ps, slack -248.7 ps at fetch_valid
   FAIL  u_seg_bank3  scan_out               output  533.3 ps, slack -340.2 ps at scan_out[0]
   FAIL  u_seg_bank1  fetch_addr5            input   680.0 ps, slack -113.2 ps at fetch_addr5
   FAIL  u_seg_bank0  train_taken            input   380.0 ps, slack -53.7 ps at train_taken[3]
   FAIL  u_fusion     lookup_a2              input   240.0 ps, slack -9.9 ps at lookup_a2[1]
   PASS  u_fusion     lookup_select1         input   440.0 ps, slack +113.9 ps at lookup_select1[4]
   budgets havelock_bpu: 135 port groups passed, 26 failed

=====================================  ========  ==============  =============================
Port group                             Budget    Worst slack     Cause on the worst path
=====================================  ========  ==============  =============================
``fetch_valid`` into the banks         680 ps    -248.7 ps       ``redirect_valid`` (530 ps at
and fusion                                                       the south pins) gates it, and
                                                                 the budget counts from the
                                                                 fetch pins' 430 ps
``fetch_redirect`` into fusion         730 ps    -142.0 ps       four BUFx2 and an AND2 after
                                                                 the pin
``fetch_addr5`` (banks 1, 3) and       680 ps    -113.2 ps       one net from the north pin to
``fetch_addr`` (fusion)                                          fusion and all four banks, two
                                                                 hops of about 100 ps
``train_taken``, ``train_branch``,     380 ps    -53.7 ps        a BUFx2 takes 213 ps to drive
``train_choice`` (banks 0, 2)                                    the wire to the far bank
``lookup_a2`` into fusion              240 ps    -9.9 ps         an inverter and two buffers
                                                                 after the register
``scan_in``, ``scan_out``              533.3 ps  -340.2 ps       both ends keep half the period,
                                                                 which leaves the top no wire
=====================================  ========  ==============  =============================

The two single-cycle crossings are covered. ``lookup_index`` reaches the
banks with 102.1 ps to spare, the late select crosses with 113.9 ps of its
140 ps of wire and skew left, and ``lookup_taken`` leaves 48.4 ps of its
170 ps.

The scan budgets cannot be met by any top wire. Each partition keeps half
the period on its scan ports and so do the top pins, in both modes. The
same holds in ``shift``, where both ends keep 5,000 ps. The ``fetch_valid``
budget is short for the same kind of reason, since it leaves the top
150 ps after the redirect pin.

To see the check fail on a missing budget, ``make checks-bad`` gives it a
seg_bank SDC with only ``lookup_index[0]`` and ``lookup_select[0]``
(``tests/cases/checks/budgets_bad_seg_bank.sdc``), and it fails on every
other bank pin:

.. code-block:: text

   FAIL  u_seg_bank0/lookup_hist has no budget in its partition's constraints

Not covered
-----------

* Only setup in ``func`` at SS was checked. Hold budgets (all minimum
  delays are 0) and ``shift`` were not run.
* The clocks are ideal. The reference to each partition's mean register
  clock is written but has not run, because no level has a tree yet.
* The top's placement is that of run 006, on fusion views older than
  fusion's RTL. The partitions' own timing does not enter the figures.
