fusion: scan_en buffered at placement
=====================================

Fusion was placed again on the frozen RTL (commit 11da6f9) with the place
script of run 018, which frees ``scan_en`` while design rules are repaired.
Synthesis, floorplan and power grid were those of run 022, unchanged.

======================================  ============  ==============
fusion, placed at SS (flow report)      Run 022       This run
======================================  ============  ==============
Setup WNS (ps)                          -50.6         -51.8
Setup TNS (ns)                          -11.4         -11.4
Hold WNS at FF, ideal clock (ps)        -6.0          -6.0
Utilization                             54.4%         55.7%
Cells                                   36,525        37,004
Design-rule violations (drv report)     5,119         0
Floorplan check                                       6 of 6
======================================  ============  ==============

The worst paths are still ``rst_n`` into the choice unit in the north
corners (-51.8 ps), now 1.2 ps inside the -53 ps target. The ``scan_en``
tree took about 480 cells and 1.3 points of utilization.

Not run
-------

* No timing view was written from this database, so the top still reads
  fusion's unbuffered ``scan_en`` pin through the views of run 022.
