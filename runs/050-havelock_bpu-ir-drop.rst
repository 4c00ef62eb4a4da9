havelock_bpu: static IR drop of the top mesh
============================================

We ran a static analysis of the top's power mesh on the placed top
(``build/havelock_bpu/4_place.odb``, the placement of run 006 on the fresh
seg_bank views) with ``make ir-havelock_bpu``. OpenROAD's
``analyze_power_grid`` solves each rail from the bump feed points down
through the M9 and M8 straps and the M7 straps to the partitions' M6 pins
and the top's own rails. The top's share of the drop is 2.4% of the SS
supply of 0.63 V, 15.1 mV.

.. image:: 050-havelock_bpu-ir-drop.png

The picture shows the VDD drop on M7, 0 to 7.04 mV. The blue spots are the
feed points in four rows, and the drop is highest over the banks' inner
edges, between two rows of pads.

Inputs
------

* The platform gives M8 and M9 no resistance, which stops the analysis
  (PSM-0021). The script sets them to the kit's extraction figures,
  8.4e-3 and 8.9e-3, and takes M1 to M7 and the vias from the platform's
  RC settings.
* The feed points are those of ``signoff/havelock_bpu.power.toml``, which
  ``make feeds-havelock_bpu`` writes from the grid: a 16 um pad every 50 um
  for each rail, VSS half a pitch east of VDD, and a source on every M9
  strap of the rail under a pad. On this die that is 32 VDD pads with 44
  points and 28 VSS pads with 40 points. The plan counts 7 x 3 = 21 pads a
  rail, while the feed script fits four rows into the 183.1 um height.
* Each partition draws its macros' figures from the locked limits (2.0 mW
  for each fakeram_256x128, 1.3 mW for each fakeram_256x64 and 2.2 mW for
  each fakeram7_64x256) and a vectorless estimate of its logic at SS from
  its placed database with OpenSTA's default activity.

====================  ============  ============  ===========
Power (mW)            Logic         Macros        Each copy
====================  ============  ============  ===========
seg_bank (4 copies)   8.76          8.00          16.76
fusion                12.79         7.00          19.79
top cells             1.47          none          1.47
Die                                               88.3
====================  ============  ============  ===========

Result
------

.. code-block:: text

   ir havelock_bpu: build/havelock_bpu/4_place.odb, SS 0.63 V, limit 2.4% (15.1 mV)
   PASS  VDD  worst 7.04 mV (1.12%) over 44 feed points, at the pins in mV: u_fusion 6.13,
         u_seg_bank0 7.04, u_seg_bank1 6.40, u_seg_bank2 5.65, u_seg_bank3 5.50, top cells 5.19
   PASS  VSS  worst 12.50 mV (1.98%) over 40 feed points, at the pins in mV: u_fusion 8.99,
         u_seg_bank0 10.66, u_seg_bank1 12.51, u_seg_bank2 9.99, u_seg_bank3 11.68, top cells 9.78

Both rails meet the top's share. The design review quotes 1.3% for a
mesh of this kit fed on its straps under 16 um pads and 2.7% for one point
a bump. VDD lies below the first figure and VSS between the two.

VSS drops almost twice as much as VDD although the two meshes have the
same straps and nearly the same number of vias. OpenROAD attaches the whole
current of a partition at one node of its supply pin (u_seg_bank1 at
118.0, 43.9 um), so the drop near that node depends on how far the nearest
feed strap lies. For VDD a fed strap runs 2 um away, for VSS 16 um. The
figures are therefore pessimistic for the partitions, and they say nothing
of the spread inside a partition, which its own sign-off IR run covers
against 0.6%.

To see the run fail, we gave it one feed point a rail in the south-west
corner (``tests/cases/checks/ir_feeds_bad.toml``, run by
``make checks-bad``):

==============================  =================  =================
Worst drop                      Bump points        One point a rail
==============================  =================  =================
VDD                             7.04 mV (1.12%)    353.0 mV (56.0%)
VSS                             12.50 mV (1.98%)   520.0 mV (82.5%)
==============================  =================  =================

The one-point figures are those of a linear network and far outside any
real supply. They only show that the limit is applied.

Not covered
-----------

* The logic power is vectorless. The workload activity and the sign-off
  ``power`` and ``ir`` checks need routed databases, and none exists yet.
* The partitions' databases are older than their current RTL, and the top
  stands on the placement of run 006.
* Current density and the via arrays next to the feed points were not
  checked. ASAP7 gives no current limits.
* ``signoff/havelock_bpu.toml`` does not include the feed file yet, so the
  sign-off ``ir`` check would feed the top over its block pins.
