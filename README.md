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

**The design is not signed off, and Release 1.0 has not been made.** No
level has reached SIGNOFF PASS, and the own checks of levels, flat
timing and budgets fail. The release run, `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in a fresh clone of
commit cff1c4d, began at 11:37 UTC on 2026-12-22 and had not ended when
this README was written: seg_bank and fusion have signed as SIGNOFF OPEN
(seg_bank open only on slack; fusion on routing, lvs, slack, clocks and
electrical), the own checks ended (levels fails on utilization alone,
flat timing and budgets fail, IR passes), and the top's verdict is not
in this commit (`runs/080-release-run-partitions.rst`). The run
before it (run 078, commit a6b49c1, `runs/078-make-signoff-stopped.rst`)
ended when its machine stopped, before the top's verdict.

The table gives the last full figures of each item: run 076
(`runs/076-make-signoff.rst`, commit c628b3a, finished at 1b7c1bd with the
top's ECO off), and where run 078 reached further, run 078. Run 079
(`runs/079-top-ports-ir-fusion-eco.rst`) is a trial of the top's commit
822d322 (port buffers, first-row via stacks) on run 076's partitions, and
is in commit cff1c4d; `make signoff` has not yet finished on it.

| Target | Required | Last figures (run) | Run 066 |
| --- | --- | --- | --- |
| Predictions a cycle (workload run) | 1.0 | 1.000 (sign-off bench, run 076) | 1.000 |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.515 (sign-off bench, run 076) | 0.515 |
| Setup at SS, placed | WNS no worse than -53 ps | seg_bank -19.0, fusion -55.0 (2.0 ps short), top -0.3 ps (flow reports, run 076) | -19.7, -51.8, -2.5 ps |
| Setup at SS, routed and extracted (sign-off) | WNS 0 | seg_bank -21.6 ps (run 078), fusion -69.5 ps (runs 076, 078), top -45.0 ps (run 076); the top's final stage -16.1 ps (run 078) and sign-off -13.8 ps in the trial of run 079 | -141.5, -97.7, -96.9 ps |
| Hold at every corner (sign-off) | no violation | seg_bank passes (run 078); fusion -11.5 ps at FF, -5.7 ps at TT on 36 scan inputs (runs 076, 078); top passes in run 076, -0.5 ps at FF at one scan input in the trial of run 079 | -41.1, -7.6, -5.1 ps |
| Register means of the six level instances | within 30 ps at SS and FF | spread 21.1 ps at SS and 17.8 ps at FF, both passing (check-levels, run 080); 33.3 / 29.2 ps in run 078 | 112.9 / 119.3 ps |
| Flat timing, both corners, extracted | closes | SS setup -39.7 ps inside u_fusion, FF hold -11.4 ps inside fusion (flat-timing, run 080; -43.9 ps in run 078) | SS -217.7 ps, FF hold -24.0 ps |
| Port budgets | 161 groups met | 11 short, worst u_seg_bank0 `train_tag` -48.7 ps (check-budgets, run 080); 4 short in run 078 | 31 short |
| Routing (sign-off markers) | none | seg_bank 0, fusion 73 (71 router violations), top 2 (runs 076, 078; the top 2 in the trial of run 079) | 157, 1,149, 27 violations |
| LVS (layout trace) | no short or open | seg_bank passes (run 078), fusion 17 shorts (runs 076, 078), top passes (run 076) | 35, 98, 2 shorts |
| DRC (windows drawn) | none | passes at every level (run 076; the partitions in run 078) | every level fails |
| Clocks (tree, slew, port-register window) | pass | seg_bank passes (run 078), fusion 65.6 ps of slew at TT at 10 pins against 60 (runs 076, 078), top passes (run 076 and the trial of run 079) | every level fails |
| Static IR drop | 3% shared; top 2.4% | sign-off ir passes at every level (run 076); own check VDD 2.40%, VSS 2.38%, both passing, with the via stacks of commit 822d322 (run 080); VDD 5.78% in run 078 | VSS 3.15% at the top |
| Slew and port buffers | 320 ps; a buffer at each port | seg_bank none over (run 078), fusion 4 pins at up to 334.1 ps (runs 076, 078), top 10 pins at up to 402.9 ps and every port buffered (trial of run 079; 15 pins and 378 unbuffered ports in run 076) | 51, 62, 20 pins; 21, 278, 322 ports |
| Utilization (cells over core less macros, routed, before fill) | 56% | 60.91% and 60.76% (the check's window 54 to 57%) (check-levels, run 078) | 60.6% and 61.1% |
| SLVT share | at most 35% | seg_bank 14.4%, fusion 10.2%, top 7.7%; 12.9% of the die's 134,094 cells (check-levels, run 076) | 15.5% of the die's cells |
| Channels between partitions | at most 10 um | 7.58 um between columns and 9.5 um between banks, as built in run 078 | 8.02 and 9.67 um |
| Die outline | at most 68,970 um2 | 376.758 x 183.06 um = 68,970 um2 as built in run 078 (69,127.5 um2 in run 076); the goals item has not yet been read by a full top sign-off run | 68,969.3 um2 |
| Scan chains | 12, stitched, shift passes | 12 chains, 18,265 flops, 2,800 cycles, pass (scan shift, run 076) | 18,253 flops, pass |
| Scan ports silent in func | proof | passes on the final netlists (scan-proof, run 078) | not run |
| Mutants | 26 of 30, 14 of 20 control | pass at every level (sign-off mutants, run 076; CI at cff1c4d) | pass |
| Line and branch coverage | 90% | pass at every level (sign-off coverage, run 076; CI at cff1c4d) | 670 of 670, 313 of 313 |
| Hand-off views | every level | not built on run 076 or later; 30 views of run 066 written and read back (run 075) |  |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank FAIL (only a stale pending row, since removed; open slack), fusion OPEN (run 078); top FAIL (run 076) | OPEN, OPEN, FAIL |

In run 076 the top's verdict was SIGNOFF FAIL (21 passed; failed
crossings, drc, lvs, goals; open routing, slack, electrical, levels):
drc and lvs failed only on pending rows with nothing left under them,
goals on the die area of that run, and crossings on the scan inputs,
which commit da77aa4 lists as a static crossing (passed by `signoff run
--only crossings` on run 076's top, run 077). In run 078 seg_bank's
verdict was SIGNOFF FAIL (25 passed; failed electrical; open slack), and
electrical failed only on its stale pending row, removed in commit
cff1c4d; fusion's was SIGNOFF OPEN, every failure under its pending row.

CI passed (13 of 13 steps, 17 minutes) in a fresh clone of commit
cff1c4d with an empty HOME, beside the release run; the commits after it
change only documents.

## What is closed and what is open

Each class of the closure work, as runs 076 to 079 left it. Records 068 to 079
hold the causes, fixes and before-and-after tables; `runs/table.rst` has a
row for each run.

- Clock across levels (runs 073, 076). The levels check measures insertion
  on the SPEF from an ideal edge at each partition's clock pin, the views
  give each partition's insertion per corner and the top's tree aims at it.
  In run 078 the six register means spread 33.3 ps at SS (u_seg_bank2 at
  413.3 ps, u_seg_bank1 at 380.0) and 29.2 ps at FF, against 30 (36.1 and
  28.5 ps in run 076). The trial of run 079 read 27.2 and 28.8 ps, inside
  the limit by chance: the partition pins move against the tree's targets
  by up to 26 ps between the tree and the final stage.
  In run 080 (commit cff1c4d) they spread 21.1 ps at SS and 17.8 ps at FF,
  both within 30. fusion's clock slew at TT is down to 65.6 ps at 10 pins
  (83.7 ps at 65 pins in run 066), against 60. Open.
- Reset (runs 068, 076). `rst_n` is registered at the top and at each
  partition's entry; no reset path is among the worst of any level in run
  076. Bench, mutants, coverage and the four-state run pass. Closed at
  every level.
- Scan ports (runs 069, 076). Setup is off `scan_in` and `scan_out` in func
  where the chains are stitched, and `make scan-proof` passes on run 076's
  final netlists. The top's sign-off now fails `crossings`, which takes
  the ten scan inputs for asynchronous inputs without a `[[crossing]]`
  entry. Commit da77aa4 lists them as a static crossing in func, with the
  scan proof as its reason, and `signoff run --only crossings` on run
  076's top then passes them (run 077). Open until a full top sign-off
  run (run 078 stopped before the top's verdict).
- Floorplans (runs 070, 071, 076). seg_bank's lane floorplan routes with 0
  violations and passes LVS, DRC and the clock checks (runs 076, 078).
  fusion's floorplan of run 071 took its router violations from 1,149 to
  71 (17 LVS shorts), now at the macros' north ends. The top has 2 markers
  (M3 spacing in run 076; M3 and M5 in the trial of run 079). With channels
  of 7.58 um the top's die is back to 376.758 x 183.06 um (run 078). Open
  at fusion and the top.
- Timing after routing (runs 074, 076, 077). The ECO, on by default for
  seg_bank, took its setup from -35.0 ps (its own reading of the route) to
  -22.3 ps at sign-off (lookup index through the index compare into the
  SRAM write data) and routed to 0 violations. At the top it stopped on the congestion of the 44 `pred_*`
  port buffers in the strip north of fusion, and with a whole global route
  it cost 57 ps (run 077), so it is off there; the top signed at -45.0 ps
  in run 076. With `fetch_valid` in the middle of the north edge and the
  narrower channels, run 078's top reached -30.7 ps at global route and
  -16.1 ps at its final stage; the trial of run 079 signed at -13.8 ps.
  fusion (no ECO) stays at -69.5 ps: an ECO trial on it closed hold and
  lost 100 ps of setup on one hold buffer whose wire the repair could not
  see (run 079). Open.
- Hold (runs 069, 076, 078, 079). seg_bank passes hold at every corner;
  fusion misses by 11.5 ps at FF on 36 scan inputs between its table rows;
  the top passed in run 076 and missed by 0.5 ps at one scan input in the
  trial of run 079. Open at fusion and the top.
- Electrical (runs 074, 076 to 079). Every partition port is buffered.
  seg_bank has no slew pin left with the ECO's 10% slew margin (run 078);
  fusion has 4. The top's placement now buffers its ports (commit 822d322):
  0 unbuffered ports and 10 slew pins at up to 402.9 ps in the trial of run
  079 (378 and 15 in run 076). Open at fusion and the top.
- IR (runs 072, 076, 078, 079). Sign-off's ir passes at every level (run
  076). The own check, at the partitions' sign-off power of 193.9 mW, read
  VDD 5.78% in run 078 (36.4 mV at the top's first row north of fusion)
  and VSS 2.38%. The cause: the power grid's halo around each partition
  took the via stacks off the first row's rail beside it. With a halo 20 nm
  short of a row (commit 822d322) the trial of run 079 read VDD 2.40% and
  VSS 2.38%, both inside the top's 2.4%, VDD by 0.02 mV. Open until a full
  run.
- Utilization (runs 076, 078, 081). 60.91% and 60.76% at the routed stage
  against 56% (run 078). A first attempt, seg_bank's SRAM clock pins at the
  registers' mean instead of 30 ps after it, took 1.2 points off at global
  route for 15.7 ps of setup and more hold buffers, and was not kept (run
  081). seg_bank's hold repair at global route put 1,735 hold buffers on
  568 endpoints in run 080 (57.3% at the tree, 60.7% after it); the worst
  hold path at the tree ends at an SRAM input whose clock stands 63 ps
  after its launching register at FF. Open; one attempt.
- `make signoff` (runs 076, 078). Run 076 stopped twice at the top; run
  078 went through the partitions and the top's build untouched and ended
  with its machine, in the top's sign-off run. Since commit a6b49c1 the
  own checks run beside the top's sign-off run. The release run at
  cff1c4d had not ended when this README was written. Open.
- Hand-off (run 075). `make handoff` builds and reads back every view, on
  run 066's databases; not run on run 076's.

Also closed, from earlier runs: the specification (`doc/interface.rst`)
with the model and ten bench runs; the sustained update rate; scan chains
stitched at every level and shifted through on the final netlists; RTL
freeze; every partition mutant survivor answered (`doc/verification.rst`);
CI (`make ci`): the sign-off command's lock, design, bench, mutant and
coverage checks, the seg_bank flow through placement, the early sign-off
runs of all three levels, the floorplan check, the four-state reset run and
the scan shift cases, with the bad inputs of the floorplan, four-state and
levels checks. The budget, flat timing, IR and scan-proof checks need the
routed levels and run in `make signoff`. Placed timing at SS met -53 ps at
every level in runs 017, 022 and 032; in run 076 fusion placed 2.0 ps
outside it (-55.0 ps).

Known weaknesses:

- Flat timing and the budget check read each level's one SPEF for both
  corners, and the budget check reads the -max delays only.
- The global-route and clock-tree stages read the SDC before the wires, so
  their port delays count from a register chosen on estimates.
- The ECO's repair sees no parasitics on the nets it makes (EST-0027): on
  run 076's seg_bank it stopped at -10.3 ps in its own view, and sign-off
  read -22.3 ps. The ECO still routes every net of the level again.
- The top's port buffer for `fetch_addr[5]`, whose only loads are the two
  roots under dont_touch (record 079), is put in by its own `insert_buffer`
  step in the top's placement, outside the general port buffering.
- SRAM timing rests on the typical-only fakeram views, so every SRAM
  figure is an estimate.

## Release 1.0

Not made. Release 1.0 is to be the commit whose `make signoff
SIGNOFF_FLAGS=--record`, from a fresh clone with an empty build folder,
runs through untouched, with its record, its rows in `runs/signoff.csv`
and CI passing on it. Run 078 at a6b49c1 ended with its machine; the run
at cff1c4d began at 11:37 UTC on 2026-12-22 and its results are not in
this commit. Whichever run becomes the release, no level is expected to
sign off in it: the items of `signoff/pending` are open.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level from the committed files, stage by stage (`make place-LEVEL`,
`cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`), and `make signoff`
rebuilds every level to GDS, runs the sign-off command on each
(`SIGNOFF_JOBS`, default 4, sets its `-j`) and the own checks (these beside the
top's sign-off run), and writes a verdict line for each step to `build/signoff_results.txt`. The
ECO stage on the routed database runs by default on seg_bank
(`LEVEL_ECO`, set in each `level.mk`; `make fusion_ECO=1 final-fusion`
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
