# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes one resolved update every two
cycles. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Top level routed, with the four banks, fusion and the top's own logic (run 066)](runs/066-havelock_bpu-make-signoff.png)

The die is 376.758 x 183.06 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic (yellow and green)
below it.

The RTL is frozen at commit 11da6f9 (`doc/plan.rst`, section RTL freeze),
with the outline and the partition port budgets (`doc/integration.rst`).
The design is not signed off. The figures below come from the first
`make signoff` from an empty build (run 066: partitions at commit e343130,
the top at commit 3c7bcd9), from the run records in `runs/` (see
`runs/table.rst`), from `runs/signoff.csv` (written by `signoff run
--record` in run 066), and from the bench, mutant and coverage runs on the
frozen RTL. CI passed (13 steps) in fresh clones of commit e08f35d, of
commit dc27038 (with the new directed cases) and of commit 4637c33.

| Target | Required | Measured | Source |
|---|---|---|---|
| Predictions a cycle (workload run) | 1.0 | 1.000 | bench, workload run |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.515 | bench, workload run |
| Core clock at SS, placed WNS | 1066.6 ps, WNS no worse than -53 ps | seg_bank -19.7 ps, fusion -51.8 ps, top -2.5 ps | runs 018, 023, 032 |
| Utilization (standard cells over core less macros) | 56% at placement | seg_bank 51.7%, fusion 54.4%; 60.6% and 61.1% at the final stage before fill | runs 017, 022; 064 |
| Channels between partitions | at most 10 um | 8.02 and 9.67 um | run 032, floorplan check |
| Die aspect | about 2:1 | 2.06:1 (376.758 x 183.06 um) | run 032 |
| SLVT share | at most 35% | 15.5% of the die's cells | run 066 |
| Cells | about 110,000 placed | 106,012 mapped (4 x 17,160 + 33,413 + 3,959); 127,310 placed with taps and repair buffers | `doc/plan.rst`, section Sizing |
| Scan chains | 12, stitched | 12 (18,253 flops), shift simulation passes through all of them on the final netlists | run 066 |
| Static IR drop, top mesh | 2.4% | VDD 2.24%, VSS 3.97% (own check, the requirements' macro powers and feed points); sign-off's run VSS 3.15%, VDD passes | run 066 |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30, 20 of 20; seg_bank and fusion 30 of 30 and 18 of 20 each with the new directed cases, the control survivors argued unobservable | `doc/verification.rst`, section Mutants |
| Line and branch coverage | 90% | 670 of 670 lines, 313 of 313 branches | sign-off coverage check, frozen RTL |
| Setup at SS, routed and extracted (sign-off) | WNS 0 | seg_bank -141.5 ps, fusion -97.7 ps, top -96.9 ps | run 066 |
| Hold at FF, routed and extracted (sign-off) | no violation | seg_bank -41.1 ps, fusion -7.6 ps, top -5.1 ps | run 066 |
| Clock insertion at SS / FF (final stage) | balanced across levels | seg_bank 350.8 / 200.1 ps, fusion 357.6 / 200.4 ps, top 503.3 / 267.9 ps | run 066 |
| Routing | no violation | router violations left: seg_bank 157, fusion 1,149, top 27 | run 066 |
| GDS | every level | seg_bank, fusion, top | run 066 |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank OPEN and fusion OPEN (21 checks pass each; routing, drc, lvs, slack, clocks, electrical open), top FAIL (21 checks pass; macros fails only on a pending row that the run no longer needed, which is now removed; routing, ir, drc, lvs, slack, electrical and levels open) | run 066, `runs/signoff.csv`, `signoff/pending` |
| Flat timing, both corners, extracted | closes | SS setup -217.7 ps (TNS -100.03 ns), FF hold -24.0 ps inside u_seg_bank0, every partition copy's crossings short at SS (-78.5 to -217.7 ps) | run 066 |
| ECO on the routed bank (trial) | | seg_bank setup -121.8 ps, hold -23.4 ps, no unbuffered port, but 204 router violations | run 067 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`) gives every port and register
  cycle by cycle. The reference model (`model/`) follows it and writes the
  traces of the ten bench runs, which all pass on the RTL.
- Placed timing at SS meets -53 ps at every level (runs 017, 022, 032), with
  scan flops, clock gates, 5% OCV, 10% on the fakerams and 30 ps of
  uncertainty.
- The sustained update rate meets its goal at `UPDATE_QUEUE_DEPTH` = 8.
- Scan chains are stitched by placement at every level, and the scan shift
  simulation passes through all twelve chains on the final netlists.
- RTL freeze, with the outline and the port budgets written down.
- `make signoff` rebuilds every level to GDS from an empty build folder and
  runs the sign-off command on each and the own checks (run 066, with the
  top's build and the last steps completed by hand after a global-route
  fix, as that record says). The partitions rebuilt figure for figure equal
  to their earlier runs.
- A full `signoff run` of every level in both modes, recorded in
  `runs/signoff.csv`.
- Every mutant that survived the partitions' mutants checks is answered by
  a directed case, or argued unobservable (`doc/verification.rst`).
- CI (`make ci`) runs the sign-off command's lock, design, bench, mutant and
  coverage checks, the seg_bank flow through placement, the early sign-off
  runs of all three levels, the floorplan check, the four-state reset run and
  the scan shift cases, with the bad inputs of the floorplan, four-state and
  levels checks. The budget, flat timing and IR-drop checks need all three
  routed levels and run in `make signoff` (`make checks-bad` for their bad
  inputs).

Open (each open sign-off item has a row in `signoff/pending`):

- Timing after routing. The flow repairs setup and hold after the tree and
  at global route, and not after detailed routing unless a level sets
  `LEVEL_ECO=1`. Extracted, seg_bank misses setup at SS by 141.5 ps
  (`lookup_index` into the western SRAMs), fusion by 97.7 ps (`rst_n` into
  the training registers), the top by 96.9 ps (`rst_n` into the banks' `fetch_valid`). Port-register
  skew in seg_bank is 58.6 ps against 53.3 ps.
- The ECO stage (`flow/common/eco.tcl`) is opt-in. On seg_bank it took
  setup from -141.5 to -121.8 ps and hold at FF from -41.1 to -23.4 ps and
  buffered every port, but its repair estimate (-70.2 ps) does not hold
  once every net is routed again, and routing got worse (157 to 204
  violations) on guides that the stage's first fault left stale. No ECO
  run of fusion or of the top has ended (runs 065, 067).
- Routing. The detailed routes stop after a fixed number of passes, with
  violations left where the floorplans crowd M6 (seg_bank, over the
  eastern macro that about 930 nets cross) and M2 to M5 (fusion, the south
  end of the column between its macros), and at the top's north edge over
  fusion. Those shorts also fail the layout trace (lvs).
- Electrical. Some pins exceed the 320 ps slew limit at every level, and
  the flow does not buffer ports without the ECO. fusion's register clock
  pins reach 83.7 ps of slew at TT against 60 ps.
- Clock balance across levels. The top's tree leads each partition pin by
  that partition's insertion, but the levels check finds the partitions'
  register means 35.8 to 112.9 ps after the top's at SS (run 066).
- The ECO stage's route at the top reached 39,021 violations after its
  first pass. Two faults of the stage caused it (record 065): its global
  route kept the old guides of every net that still had wires, and the
  port buffers of the `pred_*` outputs drew their nets sideways across
  fusion. With both fixed (commits 2b9610f and ec49603) the first pass
  ends at 1,591 violations and the route at 35 (27 in the top's own
  route). Its final stage meets hold (+2.9 ps) but reads setup 76 ps worse
  (-174.2 ps), for a cause not yet looked into.
- Own checks of run 066: the four-state reset run, the scan cases and the
  bad inputs of every own check pass; levels (utilization 60.6% and 61.1%
  against 54 to 57%, 112.9 ps at SS and 119.3 ps at FF between the levels'
  register means), flat timing, the budgets (31 of 161 port groups short)
  and the IR drop (VSS 3.97%) fail.
- The top's clock-tree script (`flow/havelock_bpu/cts.tcl`) is a copy of
  `flow/common/cts.tcl` with a per-corner target and a second pass over the
  held pins. It folds back into the common script when the partitions are
  next rebuilt, since any edit there rebuilds their trees.
- A plain `make signoff` from an empty folder has not yet run through at
  the current commit: run 066 needed the top's global-route fix midway.
- Weaknesses of the own checks: the levels check measures insertion with
  placement estimates, not the SPEF; the budget check reads the SDC before
  the parasitics; the global-route and clock-tree stages read the SDC
  before the wires, so their port delays count from a register chosen on
  estimates; flat timing and the budget check read each level's one SPEF
  for both corners.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level from the committed files, stage by stage (`make place-LEVEL`,
`cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`), and `make signoff`
rebuilds every level to GDS, runs the sign-off command on each
(`SIGNOFF_JOBS`, default 4, sets its `-j`) and then the own checks, and
writes a verdict line for each step to `build/signoff_results.txt`. The
ECO stage on the routed database runs where `LEVEL_ECO=1` is given (for
example `make seg_bank_ECO=1 final-seg_bank`). The
project's own checks have targets of their own (`make xcheck`,
`make coverage`, `make scan-cases`, `make check-floorplan`,
`make check-levels`, `make check-budgets`, `make flat-timing`,
`make ir-havelock_bpu`). Build results go to `build/`.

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
