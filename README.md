# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes one resolved update every two
cycles. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Assembled top GDS of run 101, drawn by make handoff: the banks' cells (blue), fusion's (green), the top's (yellow) and the 20 SRAMs (purple)](runs/101-handoff.png)

The die is 376.758 x 183.06 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic below it.

**The design is not signed off.** No level has reached SIGNOFF PASS.
The newest figures come from run 101 (`runs/101-make-signoff-slvt-trees.rst`):
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a
fresh clone of commit fd5e636, through untouched from 23:09 UTC on
2026-12-23 to 01:58 UTC on 2026-12-24, with its rows in
`runs/signoff.csv`. It adds to run 099 SLVT clock trees in both
partitions, a 15 ps setup margin at seg_bank's global route, the top's
partition feeds sized and placed again after repair, and the saturation
trace in the partitions' bench runs (record 100). fusion signed SIGNOFF
OPEN on slack alone: setup -19.2 ps (10 endpoints, `lookup_set[1]` into
the lane registers), output and hold met. seg_bank signed SIGNOFF FAIL:
its VSS drop is 0.60032% against 0.6% at a buffer of its SLVT clock tree
(0.467% on a rebuild of run 099's LVT tree), and slack stays open (output -22.1 ps on
`train_seg_bits`, setup -10.0 ps, hold -2.0 ps at FF on 13 write-data
pins). havelock_bpu signed SIGNOFF OPEN on `levels` alone (the partitions'
verdicts), with +21.4 ps of setup and +5.2 ps of hold. Own checks: xcheck,
scan-cases, scan-proof, check-levels (register means 23.4 ps at SS and
24.9 ps at FF against 30; utilization 56.09% and 56.16%), ir-havelock_bpu
(VDD 2.00%, VSS 1.98%) and checks-bad pass; flat-timing fails (SS -25.6 ps
on `fetch_valid` into u_seg_bank2, FF hold -2.5 ps) and check-budgets
fails 5 of 161 groups (`fetch_valid` into the four banks, worst -50.9 ps,
and `fetch_addr` into fusion, -2.0 ps). `make handoff` on run 101 wrote 30
views and read back all 11 of its read-backs. Release 1.1 (below) stays
the commit made from run 095; no run since has signed off, and run 101's
seg_bank verdict is FAIL where run 095's was OPEN, so no new release
commit was made from it.

| Target | Required | Run 101 (commit fd5e636) | Run 095 (Release 1.1, commit 058d0f4) |
| --- | --- | --- | --- |
| Predictions a cycle (workload run) | 1.0 | 1.000 (sign-off bench) | 1.000 |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.509 (sign-off bench) | 0.509 |
| Updates a cycle (slowest bench run, depth 8) | 0.5 | 0.096 on loop_two; workload_12 0.339, loop_one 0.216 (bench at commit 134e662, record 102); missed | not measured |
| Setup at SS, routed and extracted (sign-off) | WNS 0 | seg_bank -22.1 ps (output; -10.0 ps setup), fusion -19.2 ps, top +21.4 ps | -30.0, -18.1, +14.6 ps |
| Hold at every corner (sign-off) | no violation | seg_bank -2.0 ps at FF (13 write-data pins); fusion +3.4 ps, top +5.2 ps | seg_bank -9.1, fusion -4.2 ps at FF |
| Register means of the six level instances | within 30 ps at SS and FF | spread 23.4 ps at SS and 24.9 ps at FF, pass (check-levels) | 5.5 / 14.3 ps |
| Flat timing, both corners, extracted | closes | SS setup -25.6 ps, FF hold -2.5 ps, crossings into u_seg_bank2 -25.6 ps (flat-timing) | -36.4 / -6.2 ps, crossings to -36.4 ps |
| Port budgets | 161 groups met | 156 met, 5 short, worst u_seg_bank2 `fetch_valid` -50.9 ps (check-budgets) | 150 met, 11 short |
| Routing, LVS, DRC, clocks, electrical (sign-off) | pass | pass at every level | pass at every level |
| Static IR drop | 3% shared; top 2.4%, partitions 0.6% | seg_bank fails (VSS 0.60032% at an SLVT clock buffer), fusion 0.577%, top 1.53%; own check VDD 2.00%, VSS 1.98% | 1.97% / 1.94% |
| Utilization (cells over core less macros, routed, before fill) | 56% | 56.09% and 56.16%, inside the check's window of 54 to 57% (check-levels) | 56.28% and 58.75% |
| SLVT share | at most 35% | seg_bank 12.7%, fusion 12.2%, top 13.3%; 12.6% of the die's 123,692 cells (check-levels) | 11.3% |
| Channels between partitions | at most 10 um | 7.97 to 8.06 um between columns and 9.67 um between banks (check-levels) | 7.58 and 9.67 um |
| Die outline | at most 68,970 um2 | 376.758 x 183.06 um, 68,969.3 um2 | 375.894 x 183.06 um |
| Scan chains | 12, stitched, shift passes | 12 chains, 17,481 flops at the top, pass (scan shift) | the same |
| Scan ports silent in func | proof | passes on the final netlists (scan-proof) | passes |
| Mutants | 26 of 30, 14 of 20 control | pass at every level (sign-off mutants); seg_bank survivor 27 caught once the partitions' bench runs the saturation trace | pass |
| Line and branch coverage | 90% | pass at every level (sign-off coverage) | pass |
| Hand-off views | every level | 30 views, 11 read-backs pass (`make handoff` on run 101) | read-back stopped on a stale expected width |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank FAIL (ir; slack open), fusion OPEN (slack), top OPEN (levels) | OPEN, OPEN, OPEN (levels) |

CI passed (13 of 13 steps, 540 s) in a fresh clone of commit fd5e636 with
an empty HOME.

## What is closed and what is open

By finding of the Release 1.1 work, as run 101 leaves it:

- Prediction index off the SRAM write data (records 092, 095): done.
  Slack stays open on seg_bank (segment-lane outputs -22.1 ps from
  `field_select` through the training cycle's probe mux, `lookup_hist`
  into the row buffer's select -10.0 ps, hold -2.0 ps on write-data pins)
  and on fusion (`lookup_set` into the lane registers -19.2 ps).
- Scan order by clock net (record 094): done; no scan-step hold miss at
  any level.
- Estimates against sign-off (record 093): done for fusion; seg_bank's
  output paths still lose about 20 ps from global route to sign-off, with
  a 15 ps margin at global route now (record 100).
- ECO keeping the untouched wires (record 097): done and on by default at
  every level. Open weaknesses: its own post-route timing differs from the
  final stage's on seg_bank (hold +5.1 ps in its estimate, -2.0 ps signed),
  its setup repair can report a worse slack on its estimate, and each
  DRT-1231 stop costs a whole detailed route (none in run 101).
- Port budgets (record 096): the train groups pass; 4 `fetch_valid`
  groups and one `fetch_addr` group fail. Record 100 found the cause:
  `redirect_valid`'s load-slew tree (82 ps over 35 um) ahead of the logic
  that makes `fetch_valid`, the crossing around fusion to the banks, and a
  budget hold that only the placement's repair sees. Not fixed.
- Margins: the register means pass again (23.4 and 24.9 ps, record 100's
  feed sizing and second feed placement); the top's drop is 2.00% and
  1.98% against 2.4%; utilization 56.09% and 56.16%. New: the SLVT
  partition trees (record 100), which took fusion from -44.5 to -19.2 ps,
  put seg_bank's worst VSS drop at 0.60032% against 0.6% (FAIL) and
  fusion's at 0.577%, both at clock buffers.
- Bench: the saturation trace now runs in the partitions' mutant draws,
  and seg_bank's survivor 27 is caught (record 100).

The classes below are the earlier closure work.

Each class of the closure work, as runs 082 to 091 and the trials
between them leave it. Records 068 to 091 hold the causes, fixes and before-and-after tables; `runs/table.rst` has a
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
  both within 30, and run 082 read the same. fusion's clock slew at TT is
  down to 65.6 ps at 10 pins (83.7 ps at 65 pins in run 066), against 60:
  the worst pin's leaf is one BUFx12f driving 10 registers of one clock
  gate spread over 51.3 um, and a tree with clusters at most 25 um across
  left that leaf as it was (record 086). The fourth attempt found the
  cause: the tree builder left that leaf's buffer beside its dummy load,
  32 to 51 um from all nine registers, and 23 leaves reached a register
  more than 30 um away. Mending them after the tree (each split at the
  widest gap of its registers and each buffer moved to its registers)
  took the clock slew to 47.6 ps (record 089) and 48.3 ps in run 091,
  where every level passes clocks. The register means spread 29.5 ps at
  SS in run 091, 0.5 ps inside the limit. Closed.
- Reset (runs 068, 076). `rst_n` is registered at the top and at each
  partition's entry; no reset path is among the worst of any level in run
  076. Bench, mutants, coverage and the four-state run pass. Closed at
  every level.
- Scan ports (runs 069, 076). Setup is off `scan_in` and `scan_out` in func
  where the chains are stitched, and `make scan-proof` passes on run 076's
  final netlists. The top's sign-off now fails `crossings`, which takes
  the ten scan inputs for asynchronous inputs without a `[[crossing]]`
  entry. Commit da77aa4 lists them as a static crossing in func, with the
  scan proof as its reason, and the top's full sign-off run passes
  `crossings` (run 082). Closed.
- Floorplans (runs 070, 071, 076). seg_bank's lane floorplan routes with 0
  violations and passes LVS, DRC and the clock checks (runs 076, 078).
  fusion's floorplan of run 071 took its router violations from 1,149 to
  71 (17 LVS shorts), now at the macros' north ends (run 082). The top has
  3 markers in run 082 (two M3 spacing, one M5 spacing where the
  `pred_snapshot[2]` wire passes a rail's via stack). The die is 376.758 x
  183.06 um and sign-off's goals pass (run 082). fusion's 71 violations
  were the router stopped after its fifth pass: run on, it reaches 0 after
  its ninth, and a trial sign-off passes routing, LVS and DRC (record 083).
  That change follows Release 1.0 (commit 7f6cb92), and the rows
  `fusion:routing` and `fusion:lvs` left `signoff/pending` with it. Run
  087, `make signoff` untouched from an empty build at 7f6cb92, confirms
  it: fusion signs SIGNOFF OPEN with routing, lvs and drc passing, open
  only on slack, clocks and electrical (record 087). The top's two
  markers stood from its router's sixth pass to its ninth, where it was
  stopped; run to the end, with the scan pins 1 um from the banks'
  edges, it reaches 0 (record 088), and run 091 passes routing, lvs and
  drc at every level. Closed.
- Timing after routing (runs 074, 076, 077). The ECO, on by default for
  seg_bank, took its setup from -35.0 ps (its own reading of the route) to
  -22.3 ps at sign-off (lookup index through the index compare into the
  SRAM write data) and routed to 0 violations. At the top it stopped on the congestion of the 44 `pred_*`
  port buffers in the strip north of fusion, and with a whole global route
  it cost 57 ps (run 077), so it is off there; the top signed at -45.0 ps
  in run 076. With `fetch_valid` in the middle of the north edge and the
  narrower channels, run 078's top reached -30.7 ps at global route and
  -16.1 ps at its final stage; the trial of run 079 signed at -13.8 ps,
  and run 082 at -25.1 ps on two endpoints behind one unbuffered 143 um
  wire.
  fusion (no ECO) stays at -69.5 ps: an ECO trial on it closed hold and
  lost 100 ps of setup on one hold buffer whose wire the repair could not
  see (run 079). Run 091: the top, with repair at global route 30
  percent below the slew limit and 20 ps beyond zero of setup, signs at
  +5.3 ps (record 088); seg_bank at -21.6 ps; fusion at -68.3 ps, where
  global route reads -27.0 ps and routing takes the rest, since fusion has
  no repair after routing. Repair on fusion's routed database reached
  -38.5 ps, but a route of only the nets it touched broke 2,738 kept nets
  and crashed (record 090). Closed at the top; open at seg_bank and
  fusion.
- Hold (runs 069, 076, 078, 079). seg_bank passes hold at every corner;
  fusion misses by 11.5 ps at FF on 36 scan inputs between its table rows;
  the top passes at every corner in run 082 (+4.6 ps). With fusion's
  mended clock leaves its hold misses fell to 24 at -5.2 ps in record
  089's trial, and stand at 30 at -10.9 ps (FF) and 9 at -6.6 ps (TT) in
  run 091. Open at fusion.
- Electrical (runs 074, 076 to 079). Every partition port is buffered.
  seg_bank has no slew pin left with the ECO's 10% slew margin (run 078);
  fusion has 4. The top's placement now buffers its ports (commit 822d322):
  0 unbuffered ports and 10 slew pins at up to 456.6 ps in run 082, the
  worst at the far end of the 143 um wire above (378 and 15 in run 076).
  With repair at global route aiming below the limit (30 percent at the
  top, 25 at fusion; records 088 and 089), run 091 has no slew pin over
  320 ps at any level. Closed.
- IR (runs 072, 076, 078, 079). Sign-off's ir passes at every level (run
  076). The own check, at the partitions' sign-off power of 193.9 mW, read
  VDD 5.78% in run 078 (36.4 mV at the top's first row north of fusion)
  and VSS 2.38%. The cause: the power grid's halo around each partition
  took the via stacks off the first row's rail beside it. With a halo 20 nm
  short of a row (commit 822d322) the trial of run 079 read VDD 2.40% and
  VSS 2.38%, both inside the top's 2.4%, VDD by 0.02 mV; the full runs 080
  and 082 read the same, and sign-off's ir passes at every level (run
  082). Closed, with 0.02 mV to spare on VDD.
- Utilization (runs 078, 081, 082, 084). 60.91% and 60.76% at the routed
  stage against 56% (run 082). Counted by instance, the hold cells of run
  082 are 6.3 points of seg_bank's utilization (3,389 HB4xp67, on the
  SRAMs' 512 write-data pins, which must hold 50 ps after an SRAM clock
  that stands late for the index path) and 3.3 points of fusion's, over
  half of them on scan inputs (record 084). A first attempt, the SRAM
  clock pins at the registers' mean, took 1.2 points off at global route
  for 15.7 ps of setup (record 081). A second, a latch on the write data
  that opens on the clock's low phase, took seg_bank's hold cells from
  3,389 to about 1,000 and its utilization from 60.7% to 59.1% on the same
  outline, for 23 to 41 ps of setup on the index path (record 084). Neither
  is kept. A third, scan chains grouped by clock gate, took seg_bank's
  chain steps across clock gates from 2,243 to 41 and its scan-path hold
  cells from 1,151 to 11, but the total only by 158 cells (60.4%), since
  the same register outputs feed the write data; on fusion, with room
  left beside two fixed registers that the repair had sized into each
  other, it took 469 hold cells out (60.0% at global route against 60.8%)
  and hold repair completed (+0.5 ps against -11.3 ps), for 11.8 ps of
  setup at global route; routed and signed for slack, fusion's hold
  misses fell from 36 endpoints at -11.5 ps (FF) to 3 at up to -3.4 ps,
  none of them a scan input, and setup from -69.5 to -82.4 ps (record
  085). Not kept. Open after three attempts: what limits it is the
  SRAM write-data hold in seg_bank.
- `make signoff` (runs 076, 078, 080, 082). Run 082 ran through untouched
  from a fresh clone with an empty build folder in 2 h 28 min, with every
  verdict, own check and `--record` row. Closed.
- Port budgets and flat timing (runs 082, 087, 091). 3 of 161 groups
  short in run 091 (11 before); holding the budgets during the top's
  repair at global route met all 161 but cost the top 18.9 ps of its own
  setup (record 088), and is not kept. Every flat crossing meets in run
  091; flat setup and hold miss inside u_fusion only. Open.
- Hand-off (runs 075, 082). `make handoff` builds and reads back all 30
  views on run 082's databases; its first try failed its own read-back on
  a stale expected bank width, corrected in the Release 1.0 commit
  (record 082).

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

## Release 1.1

Release 1.1 is the commit whose message begins "Release 1.1". Its figures
come from run 095, `make signoff SIGNOFF_FLAGS=--record` at commit
058d0f4, and the release commit adds only that run's records, pictures
(`runs/095-*-final.png`), `runs/signoff.csv`, the texts of
`signoff/pending`, this README and documents to 058d0f4. **It is not
signed off**: every level signs SIGNOFF OPEN (the partitions on slack, the
top on levels), and check-levels (fusion utilization), flat-timing and
check-budgets fail. `make handoff` did not complete its read-back.

By finding of the closure work:

- Prediction index off the SRAM write data: done in RTL, specification,
  model and traces, with an independent review (design review W1 to W13)
  and the bench, mutants, coverage and four-state run on the new RTL. Hold
  cells at global route: seg_bank 3,389 to about 500, fusion 2,784 to
  about 690; fusion's worst setup -68.3 to -12.7 ps. Open on the remaining
  slack.
- Scan order by clock net: done; scan-input hold cells at global route
  623 to 31 (seg_bank) and 1,652 to 36 (fusion), fusion's scan-step hold
  misses gone (record 094).
- Estimates against sign-off: layer RC fitted and the SDC read after the
  estimate (record 093); fusion's global route reads within 1.6 ps of
  sign-off, seg_bank's 25.8 ps light on its segment-lane outputs. Open at
  seg_bank.
- Repair after routing that keeps untouched wires: not landed. The
  whole-route ECO stays on seg_bank only; fusion and the top have none.
- Port budgets: the corrected budget hold (record 096) met 161 of 161 on
  run 091's partitions and lands after the release commit; run 095's top
  does not have it (150 of 161).
- Margins re-read on run 095: register means 5.5 and 14.3 ps against 30,
  VDD drop 1.97% against 2.4%.

After the release commit, commit "Tests and top budgets after run 095"
adds the saturation trace (for the seg_bank mutant survivor of run 095,
`bank_trainer` wrapping a counter at 11) to the bench's runs and the
corrected budget hold of record 096 to the top's placement. Commits
fff7f8d and d1eb178 add the ECO of record 097 and the outline of record
098, and run 099 is `make signoff` at d1eb178. Commits cecef89, a20ef21
and fd5e636 add record 100 (the trace in the partitions' bench, SLVT
partition trees, seg_bank's setup margin, the top's feed sizing), and run
101 is `make signoff` at fd5e636. Neither is a release: no level signs
off in either, and run 101's seg_bank fails IR, where run 095's was open
on slack alone.

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0". Its
figures come from run 082: `make signoff SIGNOFF_FLAGS=--record` in a
fresh clone of commit 7c408fb with an empty build folder, which ran
through untouched (`runs/082-release-run.rst`, `runs/signoff.csv`). The
release commit adds only documents, run records, `runs/signoff.csv` and
the texts of `signoff/pending` to 7c408fb, and one line of `flow/handoff.mk` (the read-back's expected
bank width, which `make signoff` does not read). `make handoff` ran on
run 082's databases with that line and passed (30 views, 11 read-back
reports).

It contains the RTL and bench of the three levels, the constraints of
both modes, the Yosys and OpenROAD flow driven by make, the sign-off
configuration with the specification's limits, the own checks, the hand-off
target, the documents (`doc/`) and the run records (`runs/`).

What is open in it: **no level is signed off.** seg_bank, fusion and
havelock_bpu signed SIGNOFF OPEN, and the own checks check-levels
(utilization), flat-timing and check-budgets fail. Each open item stands
in `signoff/pending` with its best figure: seg_bank slack; fusion
routing, lvs, slack, clocks and electrical; the top's routing, slack,
electrical and levels; the budgets, flat timing and utilization.

CI (`.ci/run`, empty HOME, fresh clone) passed on the release commit,
13f4df9: 13 of 13 steps, under 9 minutes.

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
