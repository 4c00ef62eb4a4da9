seg_bank: core inset for the edge rails
=======================================

The first seg_bank outline made the core equal to the die, with the macros
standing on the south edge at y = 0. The power grid stage stopped in the
supply check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (17.766um, -0.009um) - (38.610um, 0.009um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (74.088um, -0.009um) - (94.932um, 0.009um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (113.724um, -0.009um) - (133.488um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The followpin rail of the lowest row lies on the die edge, half outside it,
and pdngen puts no M2 to M5 via there. The rail pieces in the two logic
columns and the east strip were left floating, together with the endcaps on
them. The north rails were reached because they run the whole width.

We inset the core by one row height (0.27 um) at the north and south edges
and kept the die height at 86.4 um. The macros moved up to y = 0.288 um,
the nearest position that keeps their M4 pins on the M4 tracks (48 nm pitch
from the die origin). The row that overlaps the macros' lower edge is cut
with the macro halo, so no sliver row is left under them.

===========================  ===================  ====================
Item                         Core equal to die    Core inset 0.27 um
===========================  ===================  ====================
Die                          133.488 x 86.4 um    134.352 x 86.4 um
Core height                  86.4 um              85.86 um
Macro y                      0                    0.288 um
VSS check_power_grid         failed (6 shapes)    clean
VDD check_power_grid         clean                clean
===========================  ===================  ====================

Both runs used the same netlist (2,754 um2 of cells). The width grew by
0.864 um because the core lost 0.54 um of height at the same utilization.
Routing over the edge rows was not run, so whether the margin leaves enough
room for pin access at the top level is unchecked.
