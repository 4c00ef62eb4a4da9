# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes resolved updates through a
queue of depth 8. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Assembled top GDS of run 103, drawn by make handoff: the banks' cells (blue), fusion's (green), the top's (yellow) and the 20 SRAMs (purple)](runs/103-handoff.png)

The die is 376.758 x 183.06 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic below it.

**The design is not signed off.** No level has reached SIGNOFF PASS, and
the sustained update rate misses its goal on three of the four bench runs
that measure it. The
figures below come from run 103 (`runs/103-make-signoff-sram-check-derate.rst`):
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a fresh
clone of commit 2812ae8, untouched from 15:29 UTC on 2026-12-24. Every level's rows are in
`runs/signoff.csv`, with the top's from its sign-off run on the same
databases from 21:31 to 22:17 UTC (its first one ended unfinished in
`drc`, record 103). Of the commits after 2812ae8, one adds an M5 pair
at seg_bank's east edge (record 104), which no full run has used yet; one
extends the redirect bench trace with key changes around redirects and
lists three one-line RTL faults that only those changes show, for the
sign-off command's faults check (the RTL is unchanged); the others change
documents and records only.

| Target | Required | Run 103 (commit 2812ae8) |
| --- | --- | --- |
| Predictions a cycle (every bench run with a window) | 1.0 | 1.000 (sign-off bench) |
| Updates a cycle, workload run, depth 8 | 0.5 | 0.509 (sign-off bench) |
| Updates a cycle, slowest bench run, depth 8 | 0.5 | **0.096 on loop_two, missed**; loop_one 0.216, workload_12 0.339 (record 102) |
| Setup at SS, routed and extracted (sign-off) | WNS 0 | seg_bank -9.7 ps (6 output endpoints; -4.7 ps on 4 registers), fusion -34.2 ps (22 endpoints; output -10.1 ps), top +6.8 ps |
| Hold at every corner, SRAM hold 55 ps with its 10% derate (sign-off) | no violation | seg_bank +2.3 ps, fusion +5.5 ps, top +2.9 ps at FF |
| Register means of the six level instances | within 30 ps at SS and FF | spread 17.2 ps at SS and 11.9 ps at FF (check-levels) |
| Flat timing, both corners, extracted | closes | **missed**: SS setup -41.0 ps (`fetch_valid` into u_seg_bank0), FF hold -0.5 ps on an SRAM write-data pin of u_seg_bank0 (flat-timing) |
| Port budgets | 161 groups met | **156 met, 5 short**, worst u_seg_bank0 `fetch_valid` -65.4 ps (check-budgets) |
| Routing, LVS, DRC, clocks, electrical (sign-off) | pass | routing, LVS, clocks and electrical pass at every level; DRC passes at every level (the top's deck on the 145 of 722 windows that sign-off drew) |
| Static IR drop | 3% shared; top 2.4%, partitions 0.6% | **seg_bank VSS 0.785%, missed**; fusion 0.575%, top 1.52% (VDD); own check VDD 1.92%, VSS 1.90% (ir-havelock_bpu) |
| Utilization (cells over core less macros, routed, before fill) | 56% | 56.26% and 56.43%, inside the check's window of 54 to 57% (check-levels) |
| SLVT share | at most 35% | seg_bank 12.6%, fusion 12.7%, top 14.6%; 12.7% of the die's 124,350 cells (check-levels) |
| Channels between partitions | at most 10 um | 7.97 to 8.06 um between columns and 9.67 um between banks (check-levels) |
| Die outline | at most 68,970 um2 | 376.758 x 183.06 um, 68,969.3 um2 |
| Scan chains | 12, stitched, shift passes | 12 chains, 17,481 flops, pass (scan shift; the integration notes map each chain) |
| Scan ports silent in func | proof | passes on the final netlists (scan-proof) |
| Mutants | 26 of 30, 14 of 20 control | pass at every level (sign-off mutants); the top's survivor 7 inverts a bit of `a2`'s reset value, which the verification notes argue cannot be seen at the ports; control survivors seg_bank 103 and 109, fusion 92 and 104, as argued there |
| Listed RTL faults (`[[fault]]`, sign-off faults) | each caught | 3 of 3, each by the redirect run's key changes (on the commit that lists them, not in run 103) |
| Line and branch coverage | 90% | pass at every level (sign-off coverage) |
| Hand-off views | every level | 30 views, 11 read-backs pass (`make handoff` on run 103) |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank OPEN (ir, slack), fusion OPEN (slack), top OPEN (levels, goals; every other check passes); `goals` (update rate) and `levels` are listed in `signoff/pending` |

CI passed (14 of 14 steps, the faults check among them, in 11 minutes)
in a fresh clone of commit 5b17627, which extends the redirect trace and
lists the faults, with an empty HOME. Later commits change documents only.

## What is open

Each item stands in `signoff/pending` with its figure from run 103.

- Update rate: the workload run gives 0.509 updates a cycle, but
  workload_12 gives 0.339, loop_one 0.216 and loop_two 0.096 against 0.5.
  Every unit takes its interleave from the block address, so a loop's
  predictions hold the interleave that its updates need, and an update
  takes about 20 cycles from send to retirement where a queue of 8 allows
  16. Seven rule changes tried in the model did not meet 0.5 on every
  program with the predictions intact (record 102). A mend is a change of
  the architecture and has not been made.
- seg_bank slack: output setup -9.7 ps (return reader to
  `train_seg_bits`, 6 endpoints) and setup -4.7 ps (`lookup_index` into
  the trained registers, 4). Hold passes with the 55 ps SRAM hold (+2.3 ps).
- seg_bank IR: VSS 0.785% against 0.6% at the port buffer of
  `lookup_entry` in the bank's north-east corner, whose rows lay 4.1 um
  from the last M5 pair. The grid now adds a pair at that edge; on a
  partition trial (record 104) the worst drop was 0.405%, but no full run
  has used it.
- fusion slack: setup -34.2 ps (`lookup_set` into the fusion unit's
  pending and lane registers, 22 endpoints) and output -10.1 ps
  (`lookup_taken`, 1). Hold passes (+5.5 ps). The routed partition read
  -19.7 ps before its ECO; trials on run 103's route (record 104) found
  the ECO's loss in its port buffer on `lookup_set[2]` (placement's gate
  cloning left that port with two buffers) and in the worst path's wires,
  routed again after setup repair, and no ECO variant tried did better
  than -31.9 ps at sign-off.
- Port budgets: 5 of 161 groups short, `fetch_valid` into three banks
  and fusion (worst -65.4 ps into u_seg_bank0) and `fetch_addr` into
  fusion (-35.6 ps). The `fetch_valid` paths run through
  `redirect_valid`'s load-slew tree and around fusion (record 100); not
  fixed.
- Flat timing: SS setup -41.0 ps on the same `fetch_valid` path, and FF
  hold -0.5 ps on an SRAM write-data pin of u_seg_bank0, whose partition
  run reads +2.3 ps.
- The top signs off only when the partitions do (`levels`).

Known weaknesses:

- Flat timing and the budget check read each level's one SPEF for both
  corners, and the budget check reads the -max delays only.
- The global-route and clock-tree stages read the SDC before the wires, so
  their port delays count from a register chosen on estimates.
- The ECO's repair sees no parasitics on the nets it makes (EST-0027). On
  run 103's seg_bank its estimate of hold on the SRAM write data read
  +12.0 ps and sign-off +2.3 ps, and on fusion its setup estimate read
  -22.4 ps and the final stage -34.3 ps. On fusion, with setup repair, 17
  of the worst path's 25 nets lost their wires and came back slower, which
  took its estimated gain away (record 104).
- The top's port buffer for `fetch_addr[5]`, whose only loads are the two
  roots under dont_touch (record 079), is put in by its own `insert_buffer`
  step in the top's placement, outside the general port buffering.
- SRAM timing rests on the typical-only fakeram views, so every SRAM
  figure is an estimate.
- fusion's floorplan fixes registers side by side with no room for a
  larger size. At global route, a fixed cell that repair widened is taken
  back to its own size in the flavour repair chose (record 089), so such
  a register cannot be upsized there; in placement and the tree stage the
  rule is not applied (record 085 met the overlap in placement).
- No repeater can stand over a partition. The top's nets across fusion
  meet the slew limit only through a strong driver at the near end, which
  the 30 percent slew margin at global route makes repair choose (record
  088); the margin rests on ratios measured on one run.
- The budget hold of the top's placement works its limits out for an
  ideal clock and cannot be used once the tree is built (record 088).
- fusion's leaf mending moves a leaf buffer to its registers and lengthens
  the wire above it; the slew at the leaf buffers' inputs is not limited
  by the specification and was not read.

## Releases

Release 1.1 is the commit whose message begins "Release 1.1" (e8d1ae3),
with the figures of run 095 at commit 058d0f4, and Release 1.0 the commit
whose message begins "Release 1.0", with those of run 082 at commit
7c408fb. Neither is signed off: every level signed SIGNOFF OPEN in both
runs (records 082 and 095). No release commit has been made from a later
run, since none has signed off.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level from the committed files, stage by stage (`make place-LEVEL`,
`cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`), and `make signoff`
rebuilds every level to GDS, runs the sign-off command on each
(`SIGNOFF_JOBS`, default 4, sets its `-j`) and the own checks (these beside the
top's sign-off run), and writes a verdict line for each step to `build/signoff_results.txt`. The
ECO stage on the routed database runs on every level (`make LEVEL_ECO=0
final-LEVEL` leaves it out). `make handoff` writes the hand-off views of every level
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
