fusion: an ECO that routes only the nets it touched
===================================================

An attempt on the class of timing after routing at fusion, whose setup
fell from -22.7 ps at global route to -66.8 ps at sign-off in record
089's trial: fusion has no repair after routing, because the project's
ECO stage (``flow/common/eco.tcl``) removes every signal wire and routes
the block again along its old guides, which took fusion from -71.1 to
-170.6 ps in run 079.

Change under trial
------------------

A scratch copy of ``eco.tcl`` that removes the wires of the touched nets
only (the nets of cells that the edits added, removed, moved or resized
to another outline) and keeps every other wire, run with ``openroad
-threads 4`` on a copy of record 089's routed fusion (``6_2_route.odb``
of that trial, commit c4b89f2's flow otherwise). The flow was not
changed.

Result
------

Repair on the extracted wires:

.. code-block:: text

   eco: before setup_wns_ss_ps -66.7 setup_tns_ss_ps -23504.2 hold_wns_ff_ps -5.2
   eco: 0 port buffers
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
   setup repair  final WNS -38.469 ps, 504 resized (447 Vt swaps), 9 buffers
   hold repair   187 endpoints, 195 hold buffers, final WNS +5.055 ps
   eco: 489 nets touched by the edits; 281 nets routed again

The detailed router's first pass then reported a broken connection on
2,738 nets that the edits had not touched (``Error: checkConnectivity
break, net _00000_``, ``net train_select[0]`` and others) and 109
``Error2: bp.y() >= ep.y()`` lines, and OpenROAD stopped with a
segmentation fault (exit 139) 19 minutes after the start. No routed
database came out, so the repair's -38.5 ps (read without wire
parasitics on the nets that repair made) and +5.1 ps of hold were not extracted or
signed off.

What it shows
-------------

Repair on the routed and extracted fusion has about 28 ps of setup and
all of the hold misses within reach, so a working route of the touched
nets alone is the step that fusion lacks. This OpenROAD's detailed router
did not take over the kept wires of a database read from disk. Not tried:
keeping the global route's guides in the same session as the first
detailed route, or routing the touched nets in a scratch session from
the DEF and splicing their wiring back.
