seg_bank and top: scan_en buffered at placement
===============================================

Every level left ``scan_en`` unbuffered at placement. The SDC holds it at
a constant in each mode, and design-rule repair leaves a net under case
analysis alone, so seg_bank had 3,063 pins over the kit's 320 ps slew limit
(run 017) and its timing view gave the ``scan_en`` pin 3,651 fF. The place
scripts now free ``scan_en`` while slew, capacitance and fanout are
repaired and hold it again before timing repair, which therefore still
leaves scan paths out of ``func``.

Results
-------

Both runs are on the frozen RTL (commit 11da6f9) and the SDC of main.

======================================  ============  ==============
seg_bank, placed at SS (flow report)    Run 017       This run
======================================  ============  ==============
Setup WNS (ps)                          -19.5         -19.7
Setup TNS (ns)                          -0.50         -0.51
Hold WNS at FF, ideal clock (ps)        -7.1          -7.1
Utilization                             51.7%         52.9%
Cells                                   20,939        21,226
Design-rule violations (drv report)     3,063         0
Floorplan check                         5 of 6        6 of 6
======================================  ============  ==============

The top placed with the same change on the views of runs 017 and 022
(run 032's databases) at -2.5 ps, as before, and its own ``scan_en`` pins
went from about 1,100 violations to none. Eight violations remain there, on
the buffers that drive the partitions' ``scan_en`` pins, because those views
still carry the unbuffered 3.65 pF of the partitions' own nets.

Not run
-------

* Fusion was not placed again with this change, and no partition view was
  written from these databases, so the top's eight violations stay until
  the views are rebuilt.
