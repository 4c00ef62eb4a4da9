# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes one resolved update every two
cycles. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Top level placed on the partitions' views (run 032)](runs/032-havelock_bpu-fusion-022-views.png)

The die is 376.758 x 183.06 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic (yellow and green)
below it.

The RTL is frozen at commit 11da6f9 (`doc/plan.rst`, section RTL freeze),
with the outline and the partition port budgets (`doc/integration.rst`).
The figures below come from the run records in `runs/` (see
`runs/table.rst`), from the bench, mutant and coverage runs on the frozen
RTL, and from CI on commit a2dd529. The design is not signed off: no level
has been routed in detail or through a full `signoff run` yet.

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
| Clock tree, routing, GDS | every level | seg_bank clock tree on the frozen RTL (SS -17.1 ps, 120 hold buffers), global route overflows (4,807); fusion and the top not routed; no GDS | runs 044, 042, 060 |
| Flat timing, both corners, extracted | closes | run on placed levels only (run 052) | |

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
- CI (`make ci`) runs the sign-off command's lock, design, bench, mutant and
  coverage checks, the seg_bank flow through placement, the early sign-off
  runs of all three levels, the floorplan check, the four-state reset run and
  the scan shift cases, with the bad inputs of the floorplan, four-state and
  levels checks. The budget, flat timing and IR-drop checks need all three
  placed levels and run outside CI (`make checks-bad` for their bad inputs).
  CI passed (13 steps, about 20 minutes) in a fresh clone of commit a2dd529.

Open (each open sign-off item has a row in `signoff/pending`):

- No level has been routed in detail. The back-end stages exist
  (`make cts-LEVEL grt-LEVEL route-LEVEL final-LEVEL`, `make signoff`).
  seg_bank's clock tree on the frozen RTL is inside the target (run 044), but
  its global route overflows at the eastern macro pin edge, fusion's setup
  repair after the tree did not finish (record 042), and the top's global
  route misses setup by 209 ps on older views (run 060).
- No full `signoff run` of any level, no flat timing with extracted
  parasitics, and the levels and budget checks have run only on placed
  databases from before the re-timing (records 051, 052).
- `scan_en` is buffered at placement from run 018 (seg_bank, fusion in run
  023, the top's own logic); the partition views that the top reads still
  carry the unbuffered pin until they are rebuilt.
- Fusion meets the placed target with 1.2 to 2.4 ps to spare.
- The partition views are written from placed databases with an ideal clock,
  and the top reads copies whose arcs include the partition insertion.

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
