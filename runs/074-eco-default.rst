ECO on the old guides, and port buffers at placement
====================================================

Trials of the ECO stage (``flow/common/eco.tcl``) on the routed seg_bank
and top of run 066, with the SDCs of commit 1fcee4e (scan ports without
setup in func, minimum budgets on registered inputs), and of port
buffering in the placement stage on seg_bank. Each ran in a scratch build
folder holding run 066's databases, with ``make -o`` on the routed
database, so that only the stage under trial ran.

Cause
-----

Record 065 left the stage routing every net again from a whole new global
route: on the top that cost 76 ps of setup against the repair's estimate,
and on seg_bank 47 more router violations (run 067). The nets that the
repair leaves alone had been routed and timed, and a new global route moved
them.

Fix
---

``global_route -start_incremental`` now comes before the edits and
``global_route -end_incremental`` after them, so the global router starts
from the guides that the first detailed route followed and gives new guides
only to the nets that the edits touch. A first trial then removed the wires
of the touched nets alone (468 nets on seg_bank): the detailed router's
first pass stood at 358,058 violations by 30%, since it routes every net
from its guide and does not take over the wires that a net still has. The
trial was stopped. The stage therefore removes every signal wire, as
before, and the router follows the old guides, which the first route had
met. This is still a second detailed route of the whole level, not a route
of the changed nets alone.

The repair also gets ``-skip_buffer_removal``, so that no net is merged
under a kept wire, and the ports are buffered at placement
(``buffer_ports``), except a top port wired straight to partition pins or
one whose pin lies more than ``port_buffer_reach`` (15 um at the top) from
any row.

Results
-------

.. image:: 074-seg_bank-eco.png

seg_bank, on the routed bank of run 066 (``eco:`` lines, then the final
stage on the ECO database and ``signoff run --only electrical``):

.. code-block:: text

   eco: before setup_wns_ss_ps -142.1 setup_tns_ss_ps -66431.1 hold_wns_ff_ps -25.3
   eco: 55 port buffers
   repair_timing   setup -133.5 to -70.2 ps (estimate), 647 resized (606 Vt swaps), 6 buffers
   repair_timing   hold: 126 endpoints, nothing inserted, -37.0 ps left (RSZ-0064)
   eco: 424 nets touched by the edits; 23102 nets routed again
   router passes   10,500, 2,385, 1,924, 331, 287, 249 violations
   pass port_buffers 0 ports meet logic with no buffer or pad between
   fail slew/func/SS 30 pins over; worst field_select[21]$_DFFE_PP_/D 0.5314 ns

===================================  ==============  ===============  ===============
seg_bank, extracted                  Run 066         Run 067 (whole   This run (old
                                                     new route)       guides)
===================================  ==============  ===============  ===============
Setup at SS (ps)                     -141.5          -121.8           -124.0
Setup TNS at SS (ns)                 -66.4           not kept         -30.3
Hold at FF (ps)                      -41.1           -23.4            -20.3
Pins over the slew limit at SS       51              38               30
Ports with no buffer                 21              0                0
Router violations                    157             204              249
First router pass                    not kept        16,515           10,500
===================================  ==============  ===============  ===============

The hold figure before the edits (-25.3 ps against -41.1 ps in run 066)
already carries the new minimum input budgets (record 069). The repair's
setup estimate (-70.2 ps) is again far from the extracted -124.0 ps: the
second detailed route does not lay the wires exactly as the first, and the
repair sees no parasitics on the nets it makes (EST-0027).

Top, on the routed top of run 066, each trial with the stage as it stood:

=====================================  ==========  ===========  ===========  ===========
Top, extracted, final stage            Run 066     Trial 1      Trial 2      Trial 3
=====================================  ==========  ===========  ===========  ===========
Port buffers                           0           298          297          297
Router violations                      27          19           27           25
Setup at SS (ps)                       -96.9       -587.9       -260.4       -85.2
Hold at FF (ps)                        -5.1        +1.0         -0.8         -0.4
Ports with no buffer (sign-off)        322         44           not run      44
Pins over the slew limit at SS         20          34           not run      9
Pins over the capacitance limit        0           4            not run      0
=====================================  ==========  ===========  ===========  ===========

Trial 1 put the buffer of ``fetch_addr[5]``, whose pin lies over fusion,
51 um away at fusion's east side, and its net then ran round fusion
(551 ps on one wire). Trial 2 left such ports unbuffered
(``port_buffer_reach``) but slew repair, which sees no parasitics on the
nets it makes, had taken ``HB1xp67`` for a long wire (``wire2639``,
29.5 fF, 700 ps of slew), since the hold cells were offered to every
repair. Trial 3 offers them to hold repair alone, and its worst path is
again ``rst_n`` into a clock gate (-85.2 ps), which the registered reset
removes. The run 066 column gives that run's sign-off figures. The 44 ports left
without a buffer at the top are the ``pred_*`` outputs, wired straight to
fusion's pins under them.

Default
-------

From commit 77e4f5b the stage runs by default on seg_bank and the top
(``LEVEL_ECO ?= 1`` in their ``level.mk``). fusion keeps it off: its own
detailed route takes about 70 minutes, and a second one would take
``make signoff`` past a working day. On the loaded machine of these trials
(up to 37 runnable threads on 15 cores) seg_bank's stage took 129 minutes
and the top's about 50.

Not run or open
---------------

* The partial route (only the touched nets) is not solved: the router
  does not keep the wires of the other nets.
* No full sign-off run reads an ECO database. The figures above are the
  final stage's and those of ``signoff run --only`` on it.
* At the top 44 ports (``pred_*``) stayed without a buffer, since their
  pins lie over fusion with fusion's own output pins right under them, and
  the sign-off command counts a partition pin as logic. From commit
  8f07f28 fusion stands 2.16 um below the north edge, and the 7 rows above
  it hold those buffers. The top placed on run 066's partition views with
  that floorplan and the scripts of commit ed425e4 (setup +4.6 ps, hold
  -10.3 ps at placement), but no ECO has run on it, so the buffers
  themselves are not yet seen.
* The top's own placement script does not buffer ports, so at the top the
  port buffers come from the ECO alone.
* Commit 78cf423 barred buffer removal from setup repair, on the reading
  that repair had removed port buffers at seg_bank's placement. That
  reading came from a check that took a resized port buffer for a missing
  one; with a corrected check every seg_bank port had a buffer, and commit
  daba6bc allows removal again.
* fusion's ECO did not run.
