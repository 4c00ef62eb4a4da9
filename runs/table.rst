Runs
====

One row for each run that decided something. Setup and hold are the placed
figures of the flow's own report (``build/LEVEL/reports/place.txt``): setup
at SS with 5% derates, 10% on the fakeram instances and 30 ps of
uncertainty, hold at FF with an ideal clock. Rows at the clock tree and
global route give that stage's own report, with the clock propagated, and
rows at the final stage give it on extracted parasitics. The DRC count is
the detailed router's own count of violations left. Cell area is standard
cells without the macros, and at the final stage includes fill and decap. The first two rows are the placements before any record was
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
   * - 010
     - seg_bank
     - detailed placement
     - -17.5
     - -0.90
     - -8.2
     - not run
     - not run
     - 54.5%
     - 2,963.3
     - late cones of the table unit, rst_n off the macro pins, LVT flops, SLVT in repair
   * - 011
     - seg_bank
     - detailed placement
     - -57.4
     - -16.16
     - -6.4
     - not run
     - not run
     - 54.7%
     - 3,053.0
     - removing abc's buffers leaves the input ports unbuffered; not kept
   * - 011
     - seg_bank
     - detailed placement
     - -68.6
     - -9.98
     - -1.2
     - not run
     - not run
     - 54.6%
     - 3,050.0
     - a 10% repair share reaches fewer endpoints when more fail
   * - 012
     - seg_bank
     - detailed placement
     - -13.4
     - -0.57
     - -8.0
     - not run
     - not run
     - 53.5%
     - 2,989.4
     - timing repair on the netlist at the floorplan
   * - 013
     - seg_bank
     - detailed placement
     - -12.9
     - -0.20
     - -6.8
     - not run
     - not run
     - 51.7%
     - 2,885.8
     - scan chains stitched (RTL of a5902f2)
   * - 014
     - seg_bank
     - detailed placement
     - -28.2
     - -4.21
     - -7.0
     - not run
     - not run
     - 51.0%
     - 2,848.2
     - late select split by h2; not kept
   * - 015
     - seg_bank
     - detailed placement
     - -19.4
     - -0.40
     - -9.5
     - not run
     - not run
     - 51.5%
     - 2,893.8
     - prediction-index compares kept as nets; not kept
   * - 016
     - seg_bank
     - detailed placement
     - -34.9
     - -3.29
     - -9.2
     - not run
     - not run
     - 51.6%
     - 2,879.8
     - registered row readiness (branch bank-ready): same logic, mapped slower
   * - 017
     - seg_bank
     - detailed placement
     - -19.5
     - -0.50
     - -7.1
     - not run
     - not run
     - 51.7%
     - 2,887.3
     - main's seg_bank on the budgets of a7f6986; the bank's result
   * - 018
     - seg_bank
     - detailed placement
     - -19.7
     - -0.51
     - -7.1
     - not run
     - not run
     - 52.9%
     - 2,955.9
     - scan_en freed for design-rule repair: 0 violations (was 3,063), floorplan check 6 of 6
   * - 020
     - fusion
     - detailed placement
     - -148.2
     - -84.2
     - -3.7
     - not run
     - not run
     - 53.3%
     - 5,030.0
     - fusion macros south under the read-index pins, rst_n off the macro pins
   * - 021
     - fusion
     - detailed placement
     - -68.8
     - -24.6
     - -5.7
     - not run
     - not run
     - 54.1%
     - 4,871.4
     - netlist repair at the floorplan, registers with late cones from a pin fixed by the floorplan
   * - 022
     - fusion
     - detailed placement
     - -50.6
     - -11.4
     - -6.0
     - not run
     - not run
     - 54.4%
     - 4,901.2
     - h1 applied last in the late select; fusion's result, outline 99.792 x 136.08 um
   * - 023
     - fusion
     - detailed placement
     - -51.8
     - -11.4
     - -6.0
     - not run
     - not run
     - 55.7%
     - 5,014.8
     - scan_en freed for design-rule repair: 0 violations (was 5,119), floorplan check 6 of 6
   * - 024
     - fusion
     - clock tree
     - -38.9
     - -16.62
     - -27.3
     - not run
     - not run
     - 60.5%
     - 5,448.5
     - frozen RTL: insertion 327.0/182.1 ps at SS/FF, SRAM pins within 15.4 ps of the mean; hold repair stopped at the SRAM write data
   * - 024
     - fusion
     - global route
     - -74.6
     - -28.39
     - -11.9
     - 0
     - not run
     - 61.1%
     - 5,502.9
     - M5 and M6 at full capacity over the macros (1,383 overflows with a flat 0.2)
   * - 024
     - fusion
     - final
     - -80.6
     - -44.51
     - -14.1
     - 0
     - 1,149
     - 97.4%
     - 8,779.2
     - GDS and views; router stopped after five passes, violations in the south column between the macros
   * - 030
     - havelock_bpu
     - detailed placement
     - -39.7
     - -0.07
     - 5.6
     - not run
     - not run
     - 8.1%
     - 804.8
     - the top's own place script: fetch pins over the west channel, root buffers, budgets held
   * - 031
     - havelock_bpu
     - detailed placement
     - -14.5
     - -0.01
     - 6.0
     - not run
     - not run
     - 8.4%
     - 814.0
     - on fusion run 020 and seg_bank run 017 views, rebuffer chains removed; die 376.758 x 183.06 um
   * - 032
     - havelock_bpu
     - detailed placement
     - -2.5
     - -0.004
     - 5.9
     - not run
     - not run
     - 8.1%
     - 818.9
     - on fusion run 022 and seg_bank run 017 views, repaired again after legalization; all three levels inside -53 ps
   * - 040
     - seg_bank
     - detailed placement
     - -164.4
     - -324.8
     - -10.9
     - not run
     - not run
     - 53.1%
     - 2,869.1
     - scan chains stitched by location after the first global placement (RTL of 3e2eb47)
   * - 041
     - seg_bank
     - clock tree
     - -61.4
     - -28.2
     - -28.5
     - not run
     - not run
     - 59.6%
     - 3,237.3
     - SRAM clock pins fed from the register tree, insertion 279.1/158.9 ps at SS/FF, 2,517 hold buffers
   * - 041
     - seg_bank
     - global route
     - -388.1
     - -255.5
     - -107.4
     - 1,095
     - not run
     - 59.6%
     - 3,237.3
     - M6 overflow over the macros (901); detailed route not started
   * - 042
     - fusion
     - clock tree
     - -430.6
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - before setup repair, which did not finish; insertion 293.2/163.9 ps
   * - 043
     - havelock_bpu
     - clock tree
     - not usable
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - on placed partition views the tree is not usable
   * - 044
     - seg_bank
     - clock tree
     - -17.1
     - -1.81
     - -29.9
     - not run
     - not run
     - 56.9%
     - 3,175.9
     - frozen RTL: insertion 285.3/163.7 ps at SS/FF, 120 hold buffers
   * - 044
     - seg_bank
     - global route
     - -381.0
     - -212.8
     - -236.3
     - 4,807
     - not run
     - 56.9%
     - 3,175.9
     - overflow at the eastern macro pin edge and port strip; detailed route not started
   * - 045
     - seg_bank
     - clock tree
     - -46.6
     - -18.47
     - -31.3
     - not run
     - not run
     - 58.5%
     - 3,266.6
     - placement of run 018: insertion 286.4/164.3 ps at SS/FF, 191 hold buffers
   * - 045
     - seg_bank
     - global route
     - -147.9
     - -69.78
     - -30.9
     - 0
     - not run
     - 60.6%
     - 3,385.5
     - M6 at full capacity over the macros clears run 044's overflow
   * - 045
     - seg_bank
     - final
     - -180.4
     - -99.96
     - -25.3
     - 0
     - 157
     - 91.6%
     - 5,113.9
     - GDS and views; router stopped after six passes, violations over the eastern macro
   * - 050
     - havelock_bpu
     - power grid
     - not timed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - static IR drop of the top mesh: VDD 1.12%, VSS 1.98% against 2.4%
   * - 051
     - havelock_bpu
     - detailed placement
     - -340.2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - budget coverage: 135 of 161 port groups covered on the placed levels of that time
   * - 052
     - havelock_bpu
     - detailed placement
     - -227.1
     - -1,126.1
     - 0.8
     - not run
     - not run
     - not run
     - not run
     - flat timing on the placed levels (placement parasitics), the script works
   * - 053
     - havelock_bpu
     - final
     - -226.3
     - -118.98
     - -24.0
     - not run
     - not run
     - not run
     - not run
     - flat timing on the extracted final netlists of all three levels, four bank copies by -path
   * - 060
     - havelock_bpu
     - clock tree
     - -145.0
     - -3.76
     - -10.6
     - not run
     - not run
     - 9.9%
     - 960.3
     - on run 031's placement, partition view copies let the tree stage finish; insertion 585.6/343.1 ps at SS/FF
   * - 060
     - havelock_bpu
     - global route
     - -209.0
     - -7.87
     - -7.9
     - 0
     - not run
     - 10.1%
     - 971.6
     - detailed route not started; delay-buffer chains in every register branch cost OCV, one bank clock leaf unbuffered
   * - 061
     - havelock_bpu
     - global route
     - -228.8
     - -1.24
     - +3.3
     - 0
     - not run
     - 9.1%
     - 915.7
     - on views from the partitions' clock-tree databases: a delay chain ahead of the top's registers, partition pins fed from the chain; one target for both corners left banks 41 to 72 ps early at SS
   * - 062
     - havelock_bpu
     - final
     - -79.0
     - -0.40
     - +1.3
     - 0
     - 19
     - 8.9%
     - 903.4
     - layout on views from the partitions' global-route databases, final stage and GDS on their final views and layouts; target for each corner, pins on tracks, scan_en buffer below fusion
   * - 066
     - seg_bank
     - final
     - -142.1
     - -66.43
     - -41.1
     - 0
     - 157
     - 91.6%
     - 5,113.9
     - make signoff from an empty build; equal to run 045, whose final stage read the SDC before the wires
   * - 066
     - fusion
     - final
     - -97.7
     - -68.48
     - -8.3
     - 0
     - 1,149
     - 97.4%
     - 8,779.2
     - make signoff from an empty build; equal to run 024, whose final stage read the SDC before the wires
   * - 066
     - havelock_bpu
     - global route
     - -178.3
     - -2.14
     - -2.4
     - 0
     - not run
     - 9.0%
     - 909.2
     - first build stopped with GRT-0228 in incremental global route; repair on the first route, then a whole route again
   * - 066
     - havelock_bpu
     - final
     - -97.7
     - -0.98
     - -5.1
     - 0
     - 27
     - 9.0%
     - 909.2
     - on the partitions' final views; insertion 503.3/267.9 ps at SS/FF, violations at the north edge over fusion
   * - 067
     - seg_bank
     - final (ECO)
     - -122.7
     - -44.56
     - -23.7
     - 0
     - 204
     - 91.6%
     - 5,113.9
     - ECO on run 066's route: 55 port buffers, 647 resized; routing worse, so the stage stays opt-in
   * - 068
     - seg_bank
     - detailed placement (CI)
     - -28.2
     - -1.44
     - -4.4
     - not run
     - not run
     - 52.5%
     - 2,949.4
     - registered reset: a pin register per level at the top and an entry register in each level; bank reset +535.2 ps placed
   * - 068
     - fusion
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - –
     - 4,622.9 mapped
     - registered reset, 5,050 flops
   * - 068
     - havelock_bpu
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - –
     - 698.1 mapped
     - registered reset, 1,099 flops
   * - 069
     - havelock_bpu
     - flat timing on run 066
     - -213.5
     - -99.21
     - -24.0
     - –
     - –
     - –
     - –
     - scan ports without setup in func, proved by make scan-proof; flat worst path now fetch_addr[5] into u_fusion
   * - 070a
     - seg_bank
     - global route
     - -29.8
     - -0.88
     - -42.7
     - 0
     - not run
     - 60.9%
     - 3,307.9
     - lane floorplan with the SRAM clocks late; 124 nets over u_nt_odd (1,033 in run 066)
   * - 070b
     - seg_bank
     - global route (failed)
     - -39.5
     - -5.84
     - -81.3
     - congestion
     - not run
     - –
     - –
     - every failing endpoint repaired; the incremental route after repair ended with GRT-0116
   * - 070c
     - seg_bank
     - global route
     - -14.8
     - -0.08
     - -48.0
     - 0
     - not run
     - 60.9%
     - 3,311.2
     - whole route after repair
   * - 070c
     - seg_bank
     - final
     - -33.5
     - -0.18
     - -46.5
     - 0
     - 0
     - 93.0%
     - 5,052.2
     - lane floorplan routes clean; SRAM input hold open
   * - 071
     - fusion
     - detailed placement
     - -49.1
     - -9.81
     - -3.7
     - –
     - –
     - 55.7%
     - 5,014.1
     - fusion macros upside down, column registers in every other row, pins spread
   * - 071
     - fusion
     - global route
     - -59.1
     - -21.83
     - -13.3
     - 0
     - not run
     - 60.9%
     - 5,485.7
     - 366,105 um of wire (400,422 in run 066), M5 use 23.9% (31.2%)
   * - 072
     - havelock_bpu
     - final
     - -145.9
     - -1.11
     - -7.6
     - 0
     - 16
     - 9.0%
     - 908.7
     - top grid: pads on a VDD/VSS checkerboard, 10 um M8/M9 mesh phased to them, M7 in pairs; static drop 1.17% on each rail at sign-off
   * - 073
     - havelock_bpu
     - clock tree
     - -26.2
     - -0.29
     - +5.5
     - not run
     - not run
     - 8.9%
     - 903.3
     - SLVT chain (14 BUFx16f) and tree, per-corner partition targets; insertion 393.9 / 254.7 ps
   * - 073
     - havelock_bpu
     - global route
     - -111.6
     - -0.84
     - +3.6
     - 0
     - not run
     - 9.0%
     - 910.0
     - insertion 404.6 / 263.9 ps
   * - 073
     - havelock_bpu
     - final
     - -83.7
     - -0.35
     - +5.3
     - 0
     - 24
     - 90.4%
     - 9,125.0
     - six register means within 10.5 ps at SS and 13.8 ps at FF
   * - 074
     - seg_bank
     - final (ECO)
     - -124.0
     - -30.35
     - -20.3
     - 0
     - 249
     - 91.6%
     - 5,113.9
     - ECO on the old guides with the new SDCs; every port buffered, 30 slew pins
   * - 074
     - havelock_bpu
     - final (ECO)
     - -85.2
     - -1.10
     - -0.4
     - 0
     - 25
     - 90.4%
     - 9,125.0
     - third top trial: 297 port buffers, 9 slew pins, 44 pred_* ports without a buffer
   * - 075
     - all
     - hand-off views of run 066
     - –
     - –
     - –
     - –
     - –
     - –
     - –
     - 30 views written and read back by the tools that consume them
   * - 076
     - seg_bank
     - final (ECO)
     - -23.7
     - -1.00
     - +4.0
     - 0
     - 0
     - 93.0%
     - 5,089.3
     - make signoff from an empty build: sign-off setup -22.3 ps, hold passes; routing, LVS, DRC and clocks pass; 12 slew pins
   * - 076
     - fusion
     - final
     - -71.1
     - -22.50
     - -11.4
     - 0
     - 71
     - 97.4%
     - 8,779.2
     - floorplan of run 071 routed: 71 violations (1,149 in run 066), sign-off setup -69.5 ps, no ECO
   * - 076
     - havelock_bpu
     - final (ECO off)
     - -45.3
     - -0.12
     - +2.0
     - 0
     - 2
     - 90.1%
     - 9,104.9
     - ECO stopped (GRT-0232), netlist names mended (1b7c1bd); sign-off setup -45.0 ps, hold, clocks and LVS pass; 378 ports without a buffer
   * - 077
     - seg_bank
     - final (ECO trial)
     - -26.0
     - -1.13
     - +3.7
     - 0
     - 0
     - 93.0%
     - 5,089.3
     - ECO with a 10% slew margin and gate cloning: no slew pin, sign-off setup -25.1 ps
   * - 077
     - havelock_bpu
     - final (ECO trial)
     - -102.6
     - -1.87
     - +5.7
     - 0
     - 1
     - 90.1%
     - 9,104.9
     - ECO with a whole global route: runs through, 57 ps worse than without it; the top keeps it off
   * - 077
     - havelock_bpu
     - global route
     - -63.6
     - -0.07
     - +5.2
     - 0
     - not run
     - 8.9%
     - 898.6
     - fetch_valid at the middle of the north edge: TNS -1.78 to -0.07 ns
   * - 078
     - seg_bank
     - final (ECO)
     - -23.0
     - not kept
     - +3.5
     - 0
     - 0
     - 93.0%
     - not kept
     - release run at a6b49c1, ended by a machine stop: sign-off setup -21.6 ps, no slew pin left (record 078)
   * - 078
     - havelock_bpu
     - final
     - -16.1
     - not kept
     - +3.5
     - 0
     - 2
     - 89.9%
     - not kept
     - fetch_valid moved and channels of 7.58 um: -30.7 ps at global route; own IR VDD 5.78%; no top verdict before the stop
   * - 079
     - havelock_bpu
     - global route
     - -18.2
     - -0.03
     - +3.4
     - 0
     - not run
     - 9.4%
     - 935.2
     - 460 port buffers at the top's placement (fetch_addr[5] by hand), on run 076's partitions
   * - 079
     - havelock_bpu
     - final (trial)
     - -16.3
     - -0.02
     - -0.5
     - 0
     - 2
     - 89.9%
     - 8,947.3
     - port buffers and the first rows' via stacks: sign-off setup -13.8 ps, 0 ports without a buffer, own IR 2.40% / 2.38%, register means 27.2 / 28.8 ps
   * - 079
     - fusion
     - final (ECO trial)
     - -170.6
     - -20.15
     - +2.0
     - 0
     - 162
     - 97.4%
     - 8,779.2
     - ECO on run 076's fusion: hold closes, a hold cell on a 33.2 fF net costs 100 ps of setup; ECO stays off
   * - 080
     - seg_bank, fusion
     - sign-off
     - see record
     - see record
     - see record
     - 0
     - 0, 71
     - 
     - 
     - release run at cff1c4d: seg_bank SIGNOFF OPEN (slack), fusion SIGNOFF OPEN; the top not out when recorded
   * - 081
     - seg_bank
     - global route (trial)
     - -30.0
     - -4.00
     - +2.8
     - 0
     - not run
     - 59.5%
     - 3,254.6
     - SRAM clock pins at the registers' mean: 1.2 points of utilization for 15.7 ps of setup, more hold buffers; stays at -30 ps
   * - 082
     - all
     - sign-off
     - see record
     - see record
     - see record
     - 0
     - 0, 71, 3
     - 60.9%, 60.8%
     - 
     - release run at 7c408fb, through untouched: every level SIGNOFF OPEN; the top passes drc, lvs, goals and crossings; Release 1.0
   * - 083a
     - fusion
     - global route (trial)
     - -59.0
     - see record
     - +5.0
     - 0
     - not run
     - 60.8%
     - 
     - band registers on every other row: setup 10 ps worse at global route, route stopped; not kept
   * - 083b
     - fusion
     - sign-off (trial)
     - -71.4
     - see record
     - -11.5
     - 0
     - 0
     - 60.8%
     - 
     - router run past its fifth pass: 71 violations to 0, LVS and routing pass; kept
   * - 084a
     - seg_bank
     - global route (trial)
     - -55.0
     - -12.97
     - -5.5
     - 0
     - not run
     - 56.8%
     - 3,234.6
     - write-data latch on the SRAMs: 3,389 hold cells to 1,006, 59.1% on the release outline, 41 ps of setup lost on the index path; not kept
   * - 084b
     - seg_bank
     - global route (trial)
     - -37.2
     - -4.78
     - -6.4
     - 0
     - not run
     - 56.8%
     - 3,233.1
     - write-data latch with the SRAM clock aimed 70 ps late: setup moves to the read side; not kept
   * - 085
     - seg_bank
     - global route (trial)
     - -14.7
     - -0.53
     - -25.3
     - 0
     - not run
     - 60.4%
     - 3,305.5
     - scan chains grouped by clock gate: scan-path hold cells 1,151 to 11, 158 fewer in all; fusion stopped in placement; not kept
   * - 085b
     - fusion
     - global route (trial)
     - -61.0
     - -17.11
     - +0.5
     - 0
     - not run
     - 60.0%
     - 5,407.7
     - scan chains grouped by clock gate: hold repair completes, 469 fewer hold cells, setup 11.8 ps worse; not kept
   * - 086
     - fusion
     - clock tree (trial)
     - -56.0
     - -20.73
     - -16.7
     - not run
     - not run
     - 59.4%
     - 5,349.7
     - tree clusters at most 25 um across: the 51 um leaf behind clock gate _31343_ is unchanged; not kept
   * - 087
     - all
     - sign-off
     - see record
     - see record
     - see record
     - 0
     - 0, 0, 2
     - 60.9%, 60.8%
     - 
     - make signoff at 7f6cb92, through untouched: fusion passes routing, lvs and drc; every level still open
   * - 088
     - havelock_bpu
     - final (trial 1)
     - -17.7
     - -0.02
     - +1.0
     - 0
     - 0
     - 89.9%
     - 8,947.3
     - slew margin 30% at global route, router run to the end, scan pins 1 um off the banks: sign-off electrical and routing pass, setup -15.6 ps
   * - 088b
     - havelock_bpu
     - final (trial 2)
     - +6.5
     - 0
     - +1.7
     - 0
     - 0
     - 89.9%
     - 8,947.3
     - and a setup margin of 20 ps at global route: sign-off setup +9.3 ps, slack, electrical, routing and drc pass, budgets 158 of 161; kept
   * - 088c
     - havelock_bpu
     - final (trial 3)
     - -12.4
     - -0.02
     - +2.5
     - 0
     - 0
     - 89.9%
     - 8,947.3
     - and the partition budgets held at global route: budgets 161 of 161, top setup 18.9 ps worse; not kept
   * - 089
     - fusion
     - global route (trial)
     - -22.7
     - -3.49
     - -2.2
     - 0
     - not run
     - 60.6%
     - 5,463.9
     - far clock leaves mended (24, 19 split), slew margin 10%, fixed cells kept to their width; sign-off clock slew 47.6 ps, setup -66.8 ps, FF hold -5.2 ps, 2 slew pins at 320.6 ps; kept
   * - 090
     - fusion
     - ECO (trial)
     - -38.5
     - -10.11
     - +5.1
     - not run
     - not run
     - not read
     - not read
     - repair on the routed fusion with only the touched nets' wires removed: the router stopped on 2,738 broken nets and a segmentation fault; not kept
   * - 091
     - all
     - sign-off
     - see record
     - see record
     - see record
     - 0
     - 0, 0, 0
     - 60.9%, 60.7%
     - 
     - make signoff at c4b89f2, through untouched: fusion open only on slack, the top only on levels; own checks: levels (utilization), flat timing and budgets (3 of 161) fail
   * - 092
     - seg_bank
     - sign-off (no ECO)
     - -32.9
     - -0.729
     - passes
     - 0
     - 0
     - 55.8% (global route)
     - 3,035.5 (global route)
     - write data from buffer state, SRAM clock at the mean: 1,342 hold cells (3,389), 59 endpoints short; kept (b2399b2)
   * - 093
     - fusion
     - global route (run 091's database)
     - -57.3
     - -20.65
     - -3.9
     - 0
     - not run
     - not read
     - 5,469.6
     - SDC read after the estimate and layer RC from the extraction: global route reads -57.3 ps where it read -27.0 (sign-off -68.3); kept (f2a8d2b)
   * - 094
     - seg_bank, fusion
     - global route
     - -10.9, -19.7
     - -0.094, -0.035
     - -24.0, -1.7
     - 0
     - not run
     - 55.9%, 58.8%
     - 3,036.5, 5,166.5
     - chains grouped by clock net and stitched on the final placement, one SRAM feed in seg_bank: scan-input hold cells 31 and 36 (623, 1,652); kept (f2a8d2b)
   * - 094b
     - seg_bank
     - global route
     - -4.2
     - -0.020
     - -15.8
     - 0
     - not run
     - 56.3%
     - 3,057.4
     - one of seven delay buffers off the ungated branch: ungated registers 4.6 ps from the gated ones (39.5); kept (058d0f4)
   * - 095
     - seg_bank, fusion, havelock_bpu
     - sign-off (make signoff at 058d0f4)
     - -30.0, -18.1, +14.6
     - -0.281, -0.138, 0
     - -9.1, -4.2, +2.3
     - 0
     - 0
     - 56.3%, 58.8%
     - 5,052.2, 8,563.7, 9,159.8
     - release run; every level not signed off (slack on the partitions, levels at the top), fusion over the utilization window; Release 1.1 (e8d1ae3)
   * - 096
     - havelock_bpu
     - sign-off (slack) on run 091's partitions
     - +3.5
     - 0
     - +4.1
     - 0
     - not read
     - not read
     - not read
     - partition inputs held to their budgets at placement: check-budgets 161 of 161 (158); kept (a62e2d1)
   * - 097
     - seg_bank, fusion, havelock_bpu
     - ECO on run 095's routes, sign-off (slack, routing, electrical)
     - -26.8, -14.6, +14.6
     - -0.226, -0.042, 0
     - -5.8, +4.9, +5.2
     - 0
     - 0
     - as run 095
     - 5,052.2, 8,563.7, 9,159.8
     - ECO routes only the nets it changed, on every level; seg_bank repairs slew and hold only (29 SE pins over the slew limit with setup repair); kept
   * - 098
     - fusion
     - global route
     - -45.7, -40.4
     - -1.393, not read
     - -2.7, not read
     - 0
     - not run
     - 56.3%, 56.0%
     - 5,192.2, not read
     - growth allowance 0.14 (138.24 um), die fixed at 376.758 um, train_idle register SDFHx4 (trial 2): utilization in the window, setup 20 to 26 ps worse with a wider register spread; kept
   * - 099
     - seg_bank, fusion, havelock_bpu
     - sign-off (make signoff at d1eb178)
     - -26.8, -44.5, +14.0
     - -0.226, -0.636, 0
     - -5.8, +5.1, +3.6
     - 0
     - 0
     - 56.3%, 56.1%
     - 5,052.2, 8,994.8, 8,877.5
     - ECO at every level and the 138.24 um fusion: utilization and train budgets met, register means 51.8 ps apart at SS, fusion setup worse; no level signed off
   * - 100
     - fusion, seg_bank
     - global route, final stage (trials)
     - -27.5, -21.8
     - -0.259, -0.132
     - -2.3, -2.0
     - 0
     - not run, 0
     - 56.1%, 56.1% (both at global route)
     - 5,175.3, 5,052.2
     - SLVT trees in both partitions and a 15 ps setup margin at seg_bank's global route (fusion -40.4 to -27.5 ps at global route, seg_bank -26.7 to -21.8 ps final), the top's feeds sized and placed again after repair (register means 17.0 and 6.3 ps apart at SS and FF after the top's final stage, from 51.8 and 40.8), the saturation trace in the partitions' bench (seg_bank survivor 27 caught); kept
   * - 101
     - seg_bank, fusion, havelock_bpu
     - sign-off (make signoff at fd5e636)
     - -22.1, -19.2, +21.4
     - -0.131, -0.125, 0
     - -2.0, +3.4, +5.2
     - 0
     - 0
     - 56.1%, 56.2%
     - 5,052.2, 8,994.8, 8,877.5
     - SLVT partition trees and the top's re-placed feeds: register means met (23.4 and 24.9 ps), fusion setup -44.5 to -19.2 ps, seg_bank IR fails by 0.0003 points at an SLVT clock buffer; no level signed off
   * - 103
     - seg_bank, fusion, havelock_bpu
     - sign-off (make signoff at 2812ae8)
     - -9.7, -34.2, +6.8
     - -0.033, -0.339, 0
     - +2.3, +5.5, +2.9
     - 0
     - 0
     - 56.3%, 56.4%
     - 5,052.2, 8,994.8, 8,877.5
     - SRAM setup and hold derated to 55 ps and seg_bank's ECO hold margin at 12 ps: hold met at every level, seg_bank setup -22.1 to -9.7 ps, fusion -19.2 to -34.2 ps, seg_bank IR 0.785% at a port buffer; no level signed off, the top OPEN on levels and goals alone
   * - 104
     - seg_bank, fusion
     - sign-off (partition trials)
     - -13.5, -33.3
     - -0.057, -0.507
     - +2.5, +5.5
     - 0
     - 0
     - not read
     - 5,052.2, 8,994.8
     - seg_bank with one more M5 pair at its east edge: IR 0.785% to 0.405%, kept; fusion's ECO without setup repair from run 103's route (-33.3 ps) and the cause of its loss, the ECO's RVT port buffer on a port whose buffer placement had cloned; the ECO with an SLVT port buffer (-31.9 ps) and placement repair without cloning (global route 3 ps worse) not kept; useful skew after the tree stopped

The placed timing target (WNS no worse than -53 ps at SS) is met by
seg_bank in run 017 (-19.5 ps), by fusion in run 022 (-50.6 ps, 2.4 ps
inside it) and by the top in run 032 (-2.5 ps) on the views of those two
runs. With ``scan_en`` buffered by the place script of run 018, seg_bank
places at -19.7 ps (run 018) and fusion at -51.8 ps (run 023). From commit f1eefb6 the top reads copies of the partition views whose
arcs include the partition's clock insertion, so that with an ideal clock
the top times partition-launched paths as if its tree balanced the
partition pins. Run 031 and earlier read the views as written, which timed
those paths about 380 ps early; with the insertion set to 0 run 031 read
-39.6 ps. Rows 051 and 052 were measured on the placed levels of commit
3b0a324, before the re-timing of the partitions. The top's utilization is
that of its own region's rows, not a target of the plan.
