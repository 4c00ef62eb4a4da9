Scan ports in func and minimum input budgets
============================================

Two constraint changes, judged on the routed levels of run 066 with no
flow stage run again: the own flat timing check (``make flat-timing``) at
commit 1fcee4e, and the extracted timing that the ECO stage reads before
its edits (``eco: before``).

Scan ports
----------

In run 066 the scan ports gave the flat worst path (``scan_in[4]`` into
``u_seg_bank2``, -217.7 ps at SS), the top's output miss on
``scan_out[5]`` from ``u_seg_bank2/scan_out[1]`` (-36.8 ps), and the top's
setup repair at global route spent itself on ``u_seg_bank2/scan_in[0]``.
Every scan port had a 50% budget in func, where it carries no data: the
scan_en case analysis holds every SDFH on its D input, and ``scan_out`` is
defined in shift only. Shift runs at 10 ns and times the same ports there.

We chose the exception over pipeline flops beside each partition's scan
pins (see the plan, section Scan and threshold voltage). The func SDCs of
all three levels set ``set_false_path -setup`` from ``scan_in`` and to
``scan_out``, and hold stays checked in both modes. ``make scan-proof``
proves the exception on the final netlists: each netlist is flattened to
the cells' Liberty functions (yosys ``read_liberty``, the clock gates as
black boxes), ``scan_en`` is tied to 0, ABC rewrites the logic, and the
check then asks that no cell reads ``scan_in`` (at the top, only the
partitions' own pins) and that a partition's ``scan_out`` drives only the
top's ``scan_out`` ports. Before the rewrite the SDFH function
``!D&!SI | !D&!SE | SE&!SI`` still names SI with SE at 0, so without ABC
the check failed on every flop of seg_bank. On run 066's netlists:

.. code-block:: text

   scan_func_proof: PASS seg_bank     (50 s)
   scan_func_proof: PASS fusion
   scan_func_proof: PASS havelock_bpu

The check failed, as it must, on ``tests/cases/scan/func_bad.v`` (an XOR
of ``scan_in`` into a flop's D: ``Assertion failed: selection is not empty:
w:scan_in %co1 t:* %i``) and on ``func_top_bad.v`` (a gate that reads a
block's ``scan_out``), and passed the two clean cases.

Minimum input budgets
---------------------

Every partition input had a minimum delay of 0 from the registers' mean,
so hold repair padded ports whose data in fact leaves a register. An input
that a register drives (the top's command, index and history registers,
and the banks' late select and segment lanes into fusion) now has 24 ps,
the clock to output of an LVT flop at FF with the lightest load (27 ps
for ``DFFHQNx1_ASAP7_75t_L``, 26.8 ps for ``SDFHx1``) less the 5% early
derate. Inputs from the top's pins keep 0. The flat timing check, which
times the real drivers, holds the budgets to account.

Results
-------

================================================  ===============  ================
Figure (run 066 databases)                        Before           After
================================================  ===============  ================
Flat setup at SS (ps)                             -217.7 (scan)    -213.5
Flat worst path                                   scan_in[4] into  fetch_addr[5] into
                                                  u_seg_bank2      u_fusion row buffer
Scan paths among the flat setup paths reported    yes              0
Flat hold at FF (ps)                              -24.0            -24.0
seg_bank hold at FF, extracted (ps)               -41.1            -25.3
================================================  ===============  ================

CI's early sign-off run of fusion, on its synthesized netlist, then failed
the exception check (``2 of 3 exceptions match no path in any mode``):
the chains are stitched at placement, so no pin hangs on ``scan_in``
before it. The SDCs now set the two exceptions only where a pin hangs on a
``scan_in`` net. The early runs then passed the exception check at every
level (fusion synthesized: 1 exception; seg_bank placed: 3 exceptions and
4 excepted endpoints; the top synthesized, whose ``scan_in`` pins reach the
partitions).

The placement stage read the SDC before it stitched the chains, so there
the exceptions were left out and the scan paths were timed in func: CI's
seg_bank placement read -51.2 ps (commit 030718b), on ``lookup_index[4]``
into the row buffer, which lost the repair that went to the scan paths.
Placement now reads the SDC after stitching, and seg_bank places at
-19.0 ps (TNS -0.81 ns) with every port buffered.

Not run
-------

* No sign-off run reads the new SDCs yet, so the top's ``scan_out`` output
  miss is taken as gone from the flat report only.
* The budgets check reads the -max delays only, so the new minimum budgets
  are held only by the flat hold check.
* The flat worst path is now functional (``fetch_addr[5]`` into
  ``u_fusion``, -213.5 ps), which the clock across levels and the top's
  floorplan have to close.
