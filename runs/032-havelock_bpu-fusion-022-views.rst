havelock_bpu: on fusion's run 022 views
=======================================

Fusion's run 022 (commit 11da6f9, 99.792 x 136.08 um, south pins in the
column at x 33 to 66 um) is the first fusion that places inside the -53 ps
target. Its views were written from that run's placed database, one
OpenROAD session a view, and the top was placed on them and on the
``seg_bank`` views of run 017, through the view copies of commit f1eefb6.
The die stays 376.758 x 183.06 um, since the bank columns set its height and
fusion became shorter.

Cause and fix
-------------

The first placement read -76.3 ps, from ``fetch_addr[5]`` to
``u_fetch_history.lookup_set[0]``. Timing repair had reached -19.3 ps, and
legalization then moved its buffers away from the wire that they split,
so that an XOR2 and a BUFx6f each drove 20 to 30 fF of open wire:

.. code-block:: text

      2   23.5  137.8   71.8  501.8 v fetch_addr[5] (in)
      1   19.7  160.3  105.6  759.2 ^ _6266_/Y (XOR2x2_ASAP7_75t_R)
      1   29.6   65.9  115.6  874.8 ^ place1853/Y (BUFx6f_ASAP7_75t_R)
      1    0.7   25.6  140.0 1014.8 ^ _4712_/Y (AO22x1_ASAP7_75t_R)
                                -76.3   slack (VIOLATED)

The place script now repairs design rules and setup once more on the legal
placement and legalizes again.

Results
-------

=====================================  =============  ==============
Placed at SS (flow report)             First try      Second repair
=====================================  =============  ==============
Setup WNS (ps)                         -76.3          -2.5
Setup TNS (ps)                         -78.6          -4.3
Failing endpoints                      3              2
Hold WNS at FF, ideal clock (ps)       5.2            5.9
Cells                                  7,019          7,029
Cell area (um2)                        815.6          818.9
=====================================  =============  ==============

The two failing endpoints are ``scan_out[6]`` and ``scan_out[7]`` from
``u_seg_bank3``, whose chain ends cross the die to the west pins over rows
that only the channels offer (one BUFx16f drives 59.7 fF, 729 ps of slew at
the port).

Not met or not run
------------------

* ``scan_en`` is still unbuffered in the top: 1,100 of its pins break the
  320 ps slew limit of the kit's Liberty.
* The partition views are placed views with an ideal clock. No clock tree,
  routing or extraction was run here, and the project's budget check was not
  run on this database.
