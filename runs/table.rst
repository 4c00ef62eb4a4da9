Runs
====

One row for each run that decided something. Setup and hold are the placed
figures of the flow's own report (``build/LEVEL/reports/place.txt``): setup
at SS with 5% derates, 10% on the fakeram instances and 30 ps of
uncertainty, hold at FF with an ideal clock. No run has reached the clock
tree, detailed routing or a GDS yet, so there is no DRC count, and global
routing was run only in record 005. Cell area is standard cells without the
macros. The first two rows are the placements before any record was
written, read from the reports of that time.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Util
     - Area (um2)
     - Record and what it decided
   * - 0a
     - seg_bank
     - detailed placement
     - -831.0
     - -956.9
     - -2.5
     - not run
     - not run
     - 54.8%
     - 2,348.8
     - first RTL; table unit arbitration and training in one cycle (design review F3)
   * - 0b
     - seg_bank
     - detailed placement
     - -761.9
     - -1,813.4
     - 9.7
     - not run
     - not run
     - 54.8%
     - 3,141.1
     - four buffer rows, same cause
   * - 001
     - seg_bank
     - power grid
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 
     - 2,754
     - core inset by one row for the edge rails
   * - 002
     - seg_bank
     - detailed placement
     - -392.1
     - -655.6
     - 7.6
     - not run
     - not run
     - 
     - 
     - a placement region for the row buffer made timing worse and was dropped
   * - 003
     - seg_bank
     - detailed placement
     - -229.2
     - -445.3
     - 7.6
     - not run
     - not run
     - 
     - 
     - timing repair of the worst tenth of the failing endpoints at placement
   * - 004
     - fusion
     - detailed placement
     - -1,094.9
     - -2,990.8
     - 10.0
     - not run
     - not run
     - 52.5%
     - 4,462
     - outline from the measured area
   * -  
     - fusion
     - detailed placement
     - -244.5
     - -320.9
     - 1.6
     - not run
     - not run
     - 53.1%
     - 4,897.9
     - netlist of 18:00 with the lanes registered in fusion (flow report, no record)
   * - 
     - fusion
     - detailed placement
     - -256.7
     - -666.8
     - -6.6
     - not run
     - not run
     - 52.1%
     - 4,916.9
     - the fusion RTL of commit 1b43254 (timing fixes of that evening), placed from a clean checkout; worst path lookup_set into the fusion unit's owner registers (flow report, no record)
   * - 005
     - seg_bank
     - global route
     - -190.0
     - -379.2
     - 2.5
     - 783
     - not run
     - 55.1%
     - 2,984 (synthesis)
     - macros paired by interleave, from 4,655 overflows
   * - 
     - seg_bank
     - detailed placement
     - -143.5
     - -315.7
     - 5.1
     - not run
     - not run
     - 55.2%
     - 2,977.6
     - the netlist of commit 8237f07 with the interleave columns of run 005 (flow report, no record)
   * - 006
     - havelock_bpu
     - detailed placement
     - -124.1
     - -0.78
     - 5.8
     - not run
     - not run
     - 8.5%
     - 856.5
     - first top placement on the partitions' views, scan_out check and reset pin
   * - 006
     - havelock_bpu
     - detailed placement
     - -59.1
     - -0.45
     - 5.7
     - not run
     - not run
     - 8.7%
     - 854.3
     - the same on the fresh seg_bank views (banks paired by interleave), die 372.4 x 183.1 um

The placed timing target at every level (WNS no worse than
-53 ps at SS) is not met in any row. The top's utilization is that of its
own region's rows, not a target of the plan.
