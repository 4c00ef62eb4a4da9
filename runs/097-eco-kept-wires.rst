ECO that keeps the untouched wires
==================================

Until this record the ECO stage ran on seg_bank only. It repaired on the
extracted routed database and then destroyed every signal wire and routed
the bank again along its old guides. In run 095 that cost seg_bank setup
(-33.1 ps before the ECO, -29.9 ps after it, 30 nets touched, 20,780 routed
again), fusion had no ECO because a whole second route took too long, and
the top had none since its incremental global route stopped on the
``pred_*`` port buffers (run 076).

Cause
-----

Three things kept the earlier incremental attempt (record 090) from
working. Extraction rewrites every wire of the block and drops the
router's patches, so wires read back after extraction broke the rules
everywhere. The detailed router routes every net that has a guide, over
the wire that the net still has, so with all guides in place fusion's
first pass stood at 1.57 million violations. And a kept wire that crosses
a global-route grid line on a cell pin next to its access point stops the
router with DRT-1231 on a net that no edit touched.

Fix
---

``flow/common/eco.tcl`` now keeps each wire in its net's global wire while
the database is extracted and puts it back afterwards. It takes a snapshot
of every net's pins (cell, pin, outline, place and orientation) before the
edits, repairs (port buffers, slew with ``scan_en`` freed, setup, hold),
legalizes only new and resized cells, and destroys the wires of the nets
whose snapshot changed. Kept wires on M1 or M2 over a new or moved cell,
and kept nets of up to eight pins whose wire crosses a grid line within
40 nm of a pin's access point, are routed again as well.
``flow/common/eco_route.tcl`` removes the guides of every kept net and runs
the detailed route. Where it still stops with DRT-1231, the Makefile lists
the pin's net in ``eco/no_access.txt`` and routes again, at most eight
times. Hold repair can leave a data pin whose path shares a net with
setup-critical loads (RSZ-0064), and the stage then gives that pin a hold
cell of its own, sized up while its hold is short and its setup holds.
The stage is on by default at every level (``make LEVEL_ECO=0`` leaves it
out), and the whole-route ECO is gone.

Three rounds on seg_bank showed what an edit does to the kept wires. With
setup repair on, 56 new and resized cells made the router mend three
scan-enable trees (55 to 80 pins) around them, and 29 SE pins ended 20 to
25% over the 320 ps limit at sign-off, although the nets' capacitance did
not change (``net9176``: 32.0 and 32.1 fF, its SE pin 190 ps before and
399 ps after). Setup repair there gained 1.1 ps, so seg_bank's ECO repairs
slew and hold only (``flow/seg_bank/routing.tcl``). fusion keeps setup
repair without buffering.

The stage's own timing after its route disagrees with the final stage on
seg_bank: -32.9 ps setup and +4.0 ps hold against -26.7 and -5.8 ps in
``final.txt``, which match sign-off. The stage's extraction runs on the
database in memory after the route, and the cause of the difference was
not found.

Lines from the stage (run 095's routed databases, commit a62e2d1 with this
change)::

   seg_bank  eco: 24 nets touched by the edits, 27 over 13 new or moved cells,
             10 beside an access point; 48 wires removed
             eco: 20731 nets keep their wires
   fusion    eco: 81 nets touched by the edits, 109 over 42 new or moved cells,
             31 beside an access point; 179 wires removed
             eco: 36746 nets keep their wires
   top       eco: 22 nets touched by the edits, 21 over 11 new or moved cells,
             0 beside an access point; 21 wires removed
   every level  [INFO DRT-0199]   Number of violations = 0.

Results
-------

Sign-off items ``slack``, ``routing`` and ``electrical`` on each result,
against run 095's own sign-off:

=========  ===========================  ========================  ========================
Level      Figure                       Run 095                   This ECO
=========  ===========================  ========================  ========================
seg_bank   setup SS (ps)                -19.9 (whole-route ECO)   -11.8
seg_bank   output setup SS (ps)         -30.0                     -26.8
seg_bank   hold FF (ps)                 -9.1 (``lookup_valid``)   -5.8 (``wd_in[28]``)
seg_bank   electrical, routing          pass, pass                pass, pass
seg_bank   stage time                   17 min                    12 min
fusion     setup SS (ps)                -12.7 (no ECO)            -9.9
fusion     output setup SS (ps)         -18.1                     -14.6
fusion     hold FF (ps)                 -4.2                      +4.9
fusion     electrical, routing          pass, pass                pass, pass
fusion     stage time                   none                      29 min
top        setup, hold (ps)             +14.6, +2.3 (no ECO)      +14.6, +5.2
top        electrical, routing          pass, pass                pass, pass
top        stage time                   none                      10 min
=========  ===========================  ========================  ========================

The first seg_bank round (setup repair on, no hold cells of its own) read
-9.3 ps setup, -22.6 ps output and -8.4 ps hold, with electrical failing
on the 29 SE pins. The second added the hold cells and freed ``scan_en``:
-9.1, -23.4 and -5.5 ps, with the same 29 pins. The third is the one in the
table. Every round started from run 095's ``6_2_route.odb``. DRC, LVS and
antennas were not run on these results; the next full run checks them.
