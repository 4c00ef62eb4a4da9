# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes one resolved update every two
cycles. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Assembled top GDS of run 066: the top's cells (yellow), the banks (blue), fusion (green) and the 20 SRAM abstracts (purple)](runs/075-handoff.png)

The die is 376.758 x 183.06 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic below it.

**The design is not signed off.** The sign-off figures below are those of
run 066, the last `make signoff` (partitions at commit e343130, the top at
commit 3c7bcd9), recorded in `runs/signoff.csv`. This commit carries a
change for most open classes since then: the registered reset (an RTL
change after freeze), scan ports timed in shift only, minimum input
budgets, port buffers at placement, an ECO stage on by default for seg_bank
and the top, a lane floorplan for seg_bank, a new fusion floorplan and top
pins, balanced clocks across levels and a new top power grid. Each was
judged on its own (runs 068 to 075, in `runs/table.rst`), at placement,
global route or on run 066's routed databases. No `make signoff` has run on
them together yet, and no level has been rebuilt with all of them.

| Target | Required | Sign-off, run 066 | Best since, with its run | Source |
|---|---|---|---|---|
| Predictions a cycle (workload run) | 1.0 | 1.000 | 1.000 with the registered reset | bench, run 068 |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.515 | 0.515 | bench, run 068 |
| Setup at SS, placed | WNS no worse than -53 ps | seg_bank -19.7, fusion -51.8, top -2.5 ps (runs 018, 023, 032) | seg_bank -19.0 ps on the lane floorplan with port buffers (CI placement, commit dc26563), fusion -49.1 ps (run 071), top +4.6 ps with the port strip (record 074) | CI, runs 071, 074 |
| Setup at SS, routed and extracted | WNS 0 | seg_bank -141.5, fusion -97.7, top -96.9 ps | seg_bank -33.5 ps (lane floorplan, final stage, run 070); top -83.7 ps (balanced clock, run 073) and -85.2 ps (ECO, run 074), both on run 066's partitions | runs 066, 070, 073, 074 |
| Hold at FF, routed and extracted | no violation | seg_bank -41.1, fusion -7.6, top -5.1 ps | top +5.3 ps (run 073); seg_bank -20.3 ps on run 066's floorplan with the ECO, -46.5 ps at the SRAM inputs on the lane floorplan | runs 073, 074, 070 |
| Register means of the six level instances | within 30 ps at SS and FF | 46.4 / 10.8 ps (measured on the SPEF, run 073's check) | 10.5 / 13.8 ps | run 073 |
| Flat timing, both corners, extracted | closes | SS -217.7 ps (scan path), FF hold -24.0 ps | SS -203.3 ps (run 073); the scan ports no longer set it (run 069) | runs 066, 069, 073 |
| Port budgets | 161 groups met | 31 short | 30 short (run 073) | budget check |
| Routing | no violation | seg_bank 157, fusion 1,149, top 27 | seg_bank 0 (run 070), top 16 to 25 (runs 072 to 074), fusion not routed since (global route without overflow on its new floorplan, run 071) | runs 070 to 074 |
| Static IR drop, top mesh | 2.4% | sign-off VSS 3.15%, VDD 2.02% | 1.17% on each rail at sign-off, own check 1.48% (new grid, run 066's partitions) | run 072 |
| Ports with a buffer | every port that switches | 21, 278 and 322 without | seg_bank 0 and top 44 (`pred_*`) without, after the ECO | run 074 |
| Utilization (cells over core less macros, routed, before fill) | 56% | 60.6% and 61.1% | not met; the plan now names the stage | runs 064, 066 |
| Channels between partitions | at most 10 um | 8.02 and 9.67 um | unchanged | run 032 |
| Die outline | at most 68,970 um2 | 68,969.3 um2 (376.758 x 183.06 um) | unchanged | floorplan |
| SLVT share | at most 35% | 15.5% of the die's cells | seg_bank 19.7% after its ECO | runs 066, 074 |
| Scan chains | 12, stitched | 12 (18,253 flops), shift passes | 18,265 flops with the reset registers (synthesis, run 068); the shift passed on run 072's top, which predates them | runs 066, 068, 072 |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30, 20 of 20; partitions 30 of 30, 18 of 20 | the same on the registered reset | run 068 |
| Line and branch coverage | 90% | 670 of 670, 313 of 313 | 679 of 679, 313 of 313 (top) | run 068 |
| Hand-off views | every level | | 30 views written and read back (LEF and Liberty by OpenROAD, netlists by Yosys, GDS by KLayout, SDC by OpenSTA) | run 075 |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank OPEN, fusion OPEN, top FAIL (21 checks pass each) | not run on this commit | run 066, `signoff/pending` |

CI passed (13 steps, about 15 minutes on a loaded machine) in a fresh
clone of commit dc26563 with an empty HOME; the commits after it change
only documents.

## What is closed and what is open

Each class of the closure work, with what this commit changed and where it
stands. Figures name their run; none of them is a sign-off of this commit.

- Clock across levels (run 073). The levels check now measures on the
  SPEF from an ideal edge at each partition's clock pin, which showed that
  run 066's partitions were 7 to 46 ps early, not 36 to 113 ps late. Each
  partition's view stage writes its insertion per corner, the top's tree
  aims at it, and the top's chain and tree are SLVT, which scale from FF to
  SS as the partitions do. The six register means lie within 10.5 ps at SS
  and 13.8 ps at FF on the top rebuilt over run 066's partitions: closed
  there, to be confirmed on the next full run. The partitions' insertion
  (about 262 ps at SS, 105 ps of it six delay buffers at the root) and
  fusion's clock slew at TT (83.7 ps against 60) were not reduced.
- Reset (run 068). `rst_n` is registered at the top and again at each
  partition's entry, so every level resets two edges after it is sampled.
  The specification, model, traces and bench follow, a review of the
  change found eight faults (design review RR1 to RR8), and bench, mutants
  and coverage pass at every level. Not placed or routed beyond CI's
  seg_bank placement. The top's take into the banks' `fetch_valid` also
  waits for `redirect_valid`, at -92.0 ps on run 066's routed top, so that
  path stays open.
- Scan ports (run 069). The func SDCs take setup off `scan_in` and
  `scan_out`, which shift times at 10 ns, and `make scan-proof` proves on
  the final netlists that `scan_en` at 0 leaves them without data. The
  flat worst path is now functional (`fetch_addr[5]` into fusion).
- Floorplans. seg_bank by lane (run 070): 127 nets over the eastern macro
  where 1,033 were, 0 router violations, extracted setup -33.5 ps, but with
  its SRAM clocks late, hold at the SRAM inputs misses by 46.5 ps at FF and
  `u_t_even` sits 1.4 ps outside the port-register window. fusion (run
  071): the crowding at the south end of its column came from the 512
  set-history registers packed solid at the column foot, the read data
  climbing the whole column from upright macros, and south pins packed
  96 nm apart. The macros are now upside down, the column registers sit in
  every other row and the pins are spread; global route ends without
  overflow at -59.1 ps (-74.6 ps in run 066) with 9% less wire, and fusion
  has not been routed in detail since. The top's `pred_*` pins now stand on
  the M5 tracks of fusion's pins (each had sat one track off, where 26 of
  the top's 27 router violations lay), and fusion stands 2.16 um below the
  north edge so that a strip of rows holds the `pred_*` port buffers; the
  top has not been built on fusion's new views.
- Timing after routing (run 074). The ECO stage keeps the detailed route's
  guides and gives new guides only to the nets that it touches, and it is
  on by default for seg_bank and the top. It still routes every net again
  along the old guides: with only the touched nets' wires removed, the
  router's first pass read 358,058 violations. fusion keeps it off, for the
  length of a second fusion route.
- Hold (runs 069, 070). Registered partition inputs have a 24 ps minimum
  delay, which took seg_bank's hold at FF from -41.1 to -25.3 ps on the same
  wires. The SRAM input hold of the lane floorplan is open.
- Electrical (run 074). Placement buffers every port (`buffer_ports`),
  except a top port wired straight to partition pins or one whose pin lies
  over a partition. The top's 44 `pred_*` outputs stay without a buffer,
  since their pins lie right above fusion's, and the sign-off command counts
  a partition pin as logic. Slew misses fell to 30 (seg_bank) and 9 (top)
  pins after the ECO.
- IR drop (run 072). Pads on a VDD/VSS checkerboard, an M8/M9 mesh at
  10 um phased to them and M7 straps in pairs beside fusion read 1.17% on
  each rail at sign-off, against the top's 2.4% share. Closed on run 066's
  partitions and placement.
- Utilization. The plan now names the stage at which 56% is measured (the
  routed design before fill), where the partitions read 60.6% and 61.1%
  (run 066). No attempt to meet it has run; the minimum input budgets and
  port buffers at placement (runs 069, 074) cut some growth, unmeasured at
  that stage.
- `make signoff`. Not run on this commit. It rebuilds every level (the
  RTL, the SDCs and the clock-tree script changed), and with the ECO stage
  on for seg_bank and the top it should take about five hours.
- Hand-off (run 075). `make handoff` writes GDS, LEF, Liberty at SS, TT and
  FF, netlists, SPEF and the SDC of each mode for every level, with pin
  maps and the budget table, and reads each view back. The views of run 075
  are those of run 066.

Also closed, from earlier runs: the specification (`doc/interface.rst`)
with the model and ten bench runs; placed timing at SS within -53 ps at
every level (runs 017, 022, 032); the sustained update rate; scan chains
stitched at every level and shifted through on the final netlists; RTL
freeze; every partition mutant survivor answered (`doc/verification.rst`);
CI (`make ci`): the sign-off command's lock, design, bench, mutant and
coverage checks, the seg_bank flow through placement, the early sign-off
runs of all three levels, the floorplan check, the four-state reset run and
the scan shift cases, with the bad inputs of the floorplan, four-state and
levels checks. The budget, flat timing, IR and scan-proof checks need the
routed levels and run in `make signoff`.

Known weaknesses:

- Flat timing and the budget check read each level's one SPEF for both
  corners, and the budget check reads the -max delays only.
- The global-route and clock-tree stages read the SDC before the wires, so
  their port delays count from a register chosen on estimates.
- The ECO's repair sees no parasitics on the nets it makes (EST-0027), so
  its estimate is optimistic (-70.2 ps against -124.0 ps on seg_bank).
- The changes of this commit were judged one at a time, each on run 066's
  databases or on a level rebuilt alone; port buffers at placement have not
  run on seg_bank's lane floorplan, whose index pins stand behind a strip
  without rows.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level from the committed files, stage by stage (`make place-LEVEL`,
`cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`), and `make signoff`
rebuilds every level to GDS, runs the sign-off command on each
(`SIGNOFF_JOBS`, default 4, sets its `-j`) and then the own checks, and
writes a verdict line for each step to `build/signoff_results.txt`. The
ECO stage on the routed database runs by default on seg_bank and the top
(`LEVEL_ECO`, set in their `level.mk`; `make fusion_ECO=1 final-fusion`
runs it on fusion). `make handoff` writes the hand-off views of every level
into `build/handoff/` and reads each one back (`make handoff-bad` shows a
broken view failing). The project's own checks have targets of their own
(`make xcheck`, `make coverage`, `make scan-cases`, `make scan-proof`,
`make check-floorplan`, `make check-levels`, `make check-budgets`,
`make flat-timing`, `make ir-havelock_bpu`, `make crossings-LEVEL`).
`make checks-bad` runs the bad inputs of the levels, budgets, flat timing
and IR checks, and `make scan-proof` runs its own first. Build results go
to `build/`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with
its Python module, Python 3 with pytest, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The reference
model and the traces are rebuilt with `python3 model/gen_cases.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `macros/` | behavioural models of the three fakeram macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the trace generator |
| `tests/cases/` | generated traces and the own checks' good and bad inputs |
| `constraints/` | SDC by level, modes by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and make rules |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state run, levels, budgets, flat timing, IR drop |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, budgets, integration notes, design review, verification |
| `runs/` | run records and their pictures |
