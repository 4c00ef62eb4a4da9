# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes one resolved update every two
cycles. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Top level routed, with the four banks, fusion and the top's own logic (run 062)](runs/062-havelock_bpu-route-gds.png)

The die is 376.758 x 183.06 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic (yellow and green)
below it.

The RTL is frozen at commit 11da6f9 (`doc/plan.rst`, section RTL freeze),
with the outline and the partition port budgets (`doc/integration.rst`).
The figures below come from the run records in `runs/` (see
`runs/table.rst`), from `runs/signoff.csv` (written by `signoff run
--record` on each level's first full run), from the bench, mutant and
coverage runs on the frozen RTL, and from CI on commit 38f26ae. The design
is not signed off. Every level has been taken once to GDS (seg_bank run 045, fusion run 024,
top run 062), both partitions through a full `signoff run`, and flat timing
has run on the extracted levels (run 053). Both partition verdicts are
SIGNOFF FAIL, on timing, routing and electrical misses that stand in
`signoff/pending`, and the top's full run had not ended.

| Target | Required | Measured | Source |
|---|---|---|---|
| Predictions a cycle (workload run) | 1.0 | 1.000 | bench, workload run |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.515 | bench, workload run |
| Core clock at SS, placed WNS | 1066.6 ps, WNS no worse than -53 ps | seg_bank -19.5 ps, fusion -50.6 ps, top -2.5 ps; with scan_en buffered seg_bank -19.7 ps, fusion -51.8 ps | runs 017, 022, 032; 018, 023 |
| Hold at FF, placed, ideal clock | no violation after hold repair | -7.1 ps, -6.0 ps, +5.9 ps (no hold repair at placement) | same runs |
| Utilization (standard cells over core less macros) | 56% | seg_bank 51.7%, fusion 54.4% at placement | runs 017, 022 |
| Channels between partitions | at most 10 um | 8.02 and 9.67 um | run 032, floorplan check |
| Die aspect | about 2:1 | 2.06:1 (376.758 x 183.06 um) | run 032 |
| SLVT share | at most 35% | seg_bank 9.8%, fusion 5.2%, top 0% | runs 017, 022, 032 |
| Cells | about 110,000 placed | 106,012 mapped (4 x 17,160 + 33,413 + 3,959); 127,310 placed with taps and repair buffers | `doc/plan.rst`, section Sizing |
| Scan chains | 12, stitched | 12 (bank 1,514 + 1,514 flops, fusion 2,525 + 2,524, top 546 + 546) | floorplan check on runs 017, 022, 032 |
| Static IR drop, top mesh | 2.4% | VDD 1.12%, VSS 1.98% (placed top, before re-timing) | run 050 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 control (the survivor argued unobservable) | `doc/verification.rst` |
| Line and branch coverage | 90% | 670 of 670 lines, 313 of 313 branches | sign-off coverage check, frozen RTL |
| Setup at SS, routed and extracted | WNS 0 at sign-off | seg_bank -180.4 ps, fusion -80.6 ps, top -79.0 ps (flow reports, no repair after routing) | runs 045, 024, 062 |
| Hold at FF, routed and extracted | no violation | seg_bank -25.3 ps, fusion -14.1 ps, top +1.3 ps | same runs |
| Clock insertion at SS / FF | balanced across levels | seg_bank 350.8 / 200.1 ps, fusion 357.6 / 200.4 ps, top 411.1 / 244.3 ps | same runs |
| Routing | no violation | router violations left: seg_bank 157, fusion 1,149, top 19 | same runs |
| GDS | every level | seg_bank, fusion, top | same runs |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank FAIL (21 checks pass; routing, drc, lvs, slack, clocks, electrical fail), fusion FAIL (20 checks pass; structure, routing, drc, lvs, slack, clocks, electrical fail), top without a verdict yet: its first full run stopped before drc and mutants (17 checks passed; routing, electrical, slack, macros, lvs failed), and a second one, next to the partitions' reports, had passed 19 checks (mutants and clocks among them), failed power only on its now-removed pending row, and was in drc when this was written (run 062) | `runs/signoff.csv`, `signoff/pending` |
| Flat timing, both corners, extracted | closes | SS setup -226.3 ps (TNS -118.98 ns), FF hold -24.0 ps, every crossing short at SS (-53.9 to -226.3 ps); parasitics read once for both corners | run 053 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`) gives every port and register
  cycle by cycle. The reference model (`model/`) follows it and writes the
  traces of the ten bench runs, which all pass on the RTL.
- Placed timing at SS meets -53 ps at every level (runs 017, 022, 032), with
  scan flops, clock gates, 5% OCV, 10% on the fakerams and 30 ps of
  uncertainty. Both single-cycle crossings pass at the top on the partitions'
  placed views.
- The sustained update rate meets its goal at `UPDATE_QUEUE_DEPTH` = 8.
- Scan chains are stitched by placement at every level, and the scan shift
  simulation passes its good case and fails its broken one.
- RTL freeze, with the outline and the port budgets written down.
- Every level reaches GDS through the make stages (clock tree, global
  route, detailed route, fill, extraction, stream), and the partitions'
  views for the top come from their final databases, one corner a session.
  Both partitions route globally without overflow with per-layer adjustments
  (`flow/LEVEL/routing.tcl`).
- A full `signoff run` of both partitions, in both modes, recorded in
  `runs/signoff.csv`.
- CI (`make ci`) runs the sign-off command's lock, design, bench, mutant and
  coverage checks, the seg_bank flow through placement, the early sign-off
  runs of all three levels, the floorplan check, the four-state reset run and
  the scan shift cases, with the bad inputs of the floorplan, four-state and
  levels checks. The budget, flat timing and IR-drop checks need all three
  placed levels and run outside CI (`make checks-bad` for their bad inputs).
  CI passed (13 steps, about 20 minutes) in a fresh clone of commit 38f26ae.

Open (each open sign-off item has a row in `signoff/pending`):

- Timing after routing. The flow repairs setup and hold after the tree and
  at global route, and not after detailed routing. Extracted, seg_bank
  misses setup at SS by 180.4 ps (`lookup_index` into the western SRAMs),
  fusion by 80.6 ps, the top by 79.0 ps. Port-register skew in seg_bank
  is 58.6 ps against 53.3 ps.
- Routing. The detailed routes were stopped after a fixed number of passes,
  with violations left where the floorplans crowd M6 (seg_bank, over the
  eastern macro that about 930 nets cross) and M2 to M5 (fusion, the south
  end of the column between its macros). Those shorts also fail the layout
  trace (lvs). The comments in `flow/seg_bank/detail.tcl` and
  `flow/fusion/detail.tcl` give one pass fewer than the router made, since
  it counts passes from 0.
- Electrical. Some pins exceed the 320 ps slew limit in both partitions
  (worst 501 ps in seg_bank), and the flow does not buffer input ports yet
  (21 ports in seg_bank, 278 in fusion). fusion's register clock pins reach
  83.7 ps of slew at TT against 60 ps.
- fusion's full sign-off run failed its structure check on nine inputs that
  fusion does not read by design. They are now listed with their reasons,
  and the structure check alone passes on the same database; the full run
  was not repeated.
- The top has no complete sign-off run and no row in `runs/signoff.csv`
  yet. Its open items in `signoff/pending` come from the first run's
  checks (run 062).
- The top in this pass was placed and routed on partition views written
  from the partitions' global-route databases, since their final databases
  came too late for it. Its sign-off run reads the final views and GDS.
- The top's clock-tree script (`flow/havelock_bpu/cts.tcl`) is a copy of
  `flow/common/cts.tcl` with a per-corner target and a second pass over the
  held pins. It folds back into the common script when the partitions are
  next rebuilt, since any edit there rebuilds their trees.
- The levels and budget checks have run only on placed databases from
  before the re-timing (records 051, 052). `make signoff` has not been run
  from an empty build folder: the partitions were built stage by stage with
  the same make rules, and the top in a separate folder.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level from the committed files, stage by stage (`make place-LEVEL`,
`cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`), and `make signoff`
rebuilds every level to GDS and runs the sign-off command on each. The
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
