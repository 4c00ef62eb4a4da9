# Havelock-BPU

Havelock-BPU is the branch direction predictor of a 96-core server processor,
one per core, in ASAP7 at 937.5 MHz. Every cycle it predicts the eight slots
of one 32-byte fetch block with a segmented, fused, ahead-pipelined bi-mode
predictor and per-set histories, and it takes one resolved update every two
cycles. The design is a top level (`havelock_bpu`) with two hardened
partitions: `seg_bank`, placed four times (`u_seg_bank0` to `u_seg_bank3`),
and `fusion` (`u_fusion`), with 20 SRAM macros in all.

![Top level placed on the partitions' views (run 006)](runs/006-havelock_bpu-first-placement.png)

The die is 372.4 x 183.1 um: four banks in the corners, fusion at the top
middle under the prediction pins, and the top's own logic (green and yellow)
below it.

The figures below come from the run records in `runs/` (see `runs/table.rst`)
and from the bench and mutant runs on commit 931c1de.
The design is not signed off: no level has been through clock tree,
routing or a full `signoff run` yet.

| Target | Required | Measured | Source |
|---|---|---|---|
| Predictions a cycle (workload run) | 1.0 | 1.000 | bench, workload run |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.515 | bench, workload run |
| Updates a cycle at depth 4 | (sizing) | 0.385 | reference model |
| Core clock at SS, placed WNS | 1066.6 ps, WNS no worse than -53 ps | seg_bank -143.5 ps, fusion -256.7 ps, top -59.1 ps (on fusion views older than its RTL) | `runs/table.rst`, run 006 |
| Hold at FF, placed, ideal clock | no violation | +5.1 ps, -6.6 ps, +5.7 ps (no hold repair run yet) | same runs |
| Utilization (standard cells over core less macros) | 56% | seg_bank 55.2%, fusion 52.1% | same runs, floorplan check |
| Channels between partitions | at most 10 um | 8.02 and 9.67 um | run 006 |
| Die aspect | about 2:1 | 2.03:1 (372.4 x 183.1 um) | run 006 |
| SLVT share | at most 35% | 0% (RVT and LVT only) | placed partitions |
| Cells | about 110,000 placed | 100,085 mapped before placement (4 x 16,404 + 30,511 + 3,958); 144,296 placed with taps and repair buffers (4 x 24,080 + 39,891 + 8,085) | synthesis and placement reports |
| Static IR drop | 3% per rail (2.4% top, 0.6% a partition) | not run | |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | mutants run on 931c1de |
| Flat timing, both corners, extracted | closes | not run | |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`) gives every port and register
  cycle by cycle, with the table access rules of the update engine written
  out as a per-cycle algorithm. The reference model (`model/`) follows it and
  writes the traces of the ten bench runs, which all pass on the RTL.
- The sustained update rate meets its goal at `UPDATE_QUEUE_DEPTH` = 8
  (0.515 updates a cycle with a fetch block every cycle), after the changes
  recorded in `doc/design_review.rst` (rows F1 to F6).
- The partitions and the top synthesize at full size, with ICG clock gates
  inserted in synthesis (test enable on `scan_en`) and scan flops swapped in.
  Both partitions and the top are floorplanned by script, with macros and pins
  placed by query, and powered (partitions M5/M6 straps, top M8/M9 mesh).
- CI (`make ci`) runs the sign-off command's lock, design, bench and mutant
  checks on the top, the seg_bank flow through placement, the early sign-off
  runs of all three levels and the floorplan check with its bad input. It
  passed (8 steps, 19 minutes) in a fresh clone of commit 0427cf2.

Open (each open sign-off item has a row in `signoff/pending`):

- Placed timing misses the target of -53 ps at SS at every level. The worst
  paths and their causes are in `runs/` and `signoff/pending`. The top was
  placed on fusion views older than fusion's RTL.
- Scan chains are swapped in but not stitched, and there is no scan shift
  simulation yet. Clock trees, routing, GDS, extraction, flat timing, IR drop
  and the full `signoff run` of each level have not been run.
- Coverage is not in CI yet, and four surviving mutants still need better
  tests (`doc/verification.rst`).
- A bench gap: a fault that always sends `H[0]` as the bank's `h2`, where the
  fill after the first read after a redirect needs `H[1]`, passes all ten
  runs. No trace has a redirect whose first block is live with counters that
  differ by `h2`.
- RTL freeze has not been declared, and the outline is not fixed.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level through placement from the committed files (`make place-seg_bank`,
`make place-fusion`, `make place-havelock_bpu`, and `views-LEVEL` for the
partition views the top reads). Build results go to `build/`.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, GNU make, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The reference
model and the traces are rebuilt with `python3 model/gen_cases.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `macros/` | behavioural models of the three fakeram macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the trace generator |
| `tests/cases/` | generated traces and the floorplan check's bad input |
| `constraints/` | SDC by level, modes by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and make rules |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, budgets, design review, verification |
| `runs/` | run records and their pictures |
