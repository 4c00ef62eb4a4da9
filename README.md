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

**The design is not signed off, and Release 1.0 has not been made.** The
figures below come from run 076 (`runs/076-make-signoff.rst`): a `make
signoff SIGNOFF_FLAGS=--record` from an empty build folder at commit
c628b3a, with every change of runs 068 to 075 in it. The partitions built
through without a stop. The top stopped twice, in its ECO stage (GRT-0232)
and in its scan shift (its netlist gave 14 nets the names of their
buffers, mended in commit 1b7c1bd), and was finished in the same folder at
commit 1b7c1bd with the top's ECO off from make's command line. So run 076
is not the untouched run that the closure and the release need. The own
checks ran by hand beside the top's sign-off run, and again in the make
run after it, with the same figures. The top's die came out 0.864 um
wider than the outline fixed at RTL freeze, since seg_bank's lane
floorplan is wider and the channels were kept. The commits after 1b7c1bd that change the flow or the sign-off
configuration (b17e3b2, 3916fb0, 7ffe0f0, 8ddbcdc, da77aa4: the ECO's slew
margin, the top's ECO off by default, `fetch_valid` moved, narrower
channels, the scan inputs listed as a static crossing) were tried only on
run 076's databases (run 077), and `make signoff` has not run on them.

| Target | Required | Run 076 | Run 066 | Source |
|---|---|---|---|---|
| Predictions a cycle (workload run) | 1.0 | 1.000 | 1.000 | sign-off bench, run 076 |
| Updates a cycle (workload run, depth 8) | 0.5 | 0.515 | 0.515 | sign-off bench, run 076 |
| Setup at SS, placed | WNS no worse than -53 ps | seg_bank -19.0, fusion -55.0 (2.0 ps short), top -0.3 ps | -19.7, -51.8, -2.5 ps | flow reports, run 076 |
| Setup at SS, routed and extracted (sign-off) | WNS 0 | seg_bank -22.3, fusion -69.5, top -45.0 ps | -141.5, -97.7, -96.9 ps | sign-off slack, run 076 |
| Hold at every corner (sign-off) | no violation | seg_bank and top pass; fusion -11.5 ps at FF, -5.7 ps at TT (36 scan inputs) | -41.1, -7.6, -5.1 ps | sign-off slack, run 076 |
| Register means of the six level instances | within 30 ps at SS and FF | spread 36.1 ps at SS (u_fusion 414.0, top 384.3 ps), 28.5 ps at FF | 112.9 / 119.3 ps | check-levels, run 076 |
| Flat timing, both corners, extracted | closes | SS setup -74.6 ps (`fetch_valid` into u_seg_bank2), FF hold -11.4 ps (inside fusion); every loaded net annotated | SS -217.7 ps, FF hold -24.0 ps | flat-timing, run 076 |
| Port budgets | 161 groups met | 8 short, 6 of them `fetch_valid` (worst u_seg_bank2, -78.4 ps) | 31 short | check-budgets, run 076 |
| Routing (sign-off markers) | none | seg_bank 0, fusion 73 (71 router violations), top 2 | 157, 1,149, 27 violations | sign-off routing, run 076 |
| LVS (layout trace) | no short or open | seg_bank and top pass; fusion 17 shorts | 35, 98, 2 shorts | sign-off lvs, run 076 |
| DRC (windows drawn) | none | pass at every level | every level fails | sign-off drc, run 076 |
| Clocks (tree, slew, port-register window) | pass | seg_bank and top pass; fusion 65.6 ps of slew at TT at 10 pins (60) | every level fails | sign-off clocks, run 076 |
| Static IR drop | 3% shared; top 2.4% | sign-off ir passes at every level; own check VDD 4.16% (26.2 mV at the top's cells) and VSS 2.41%, at the partitions' 193.9 mW | VSS 3.15% at the top | sign-off ir and own check, run 076 |
| Slew and port buffers | 320 ps; a buffer at each port | seg_bank 12 pins at FF (325.9 ps; 0 with the ECO margin of run 077), fusion 4 pins (334.1 ps), top 15 pins (557.6 ps) and 378 ports without a buffer (ECO off) | 51, 62, 20 pins; 21, 278, 322 ports | sign-off electrical, runs 076, 077 |
| Utilization (cells over core less macros, routed, before fill) | 56% | 60.90% and 60.76% (the check's window 54 to 57%) | 60.6% and 61.1% | check-levels, run 076 |
| SLVT share | at most 35% | seg_bank 14.4%, fusion 10.2%, top 7.7%; 12.9% of the die's 134,094 cells | 15.5% of the die's cells | check-levels, run 076 |
| Channels between partitions | at most 10 um | 8.02 and 9.67 um | the same | run 032 |
| Die outline | at most 68,970 um2 | 69,127.5 um2 (377.622 x 183.06 um), over | 68,969.3 um2 (376.758 x 183.06 um) | sign-off goals, run 076 |
| Scan chains | 12, stitched, shift passes | 12 chains, 18,265 flops, 2,800 cycles, pass | 18,253 flops, pass | scan shift, run 076 |
| Scan ports silent in func | proof | passes on the final netlists | not run | scan-proof, run 076 |
| Mutants | 26 of 30, 14 of 20 control | pass at every level | pass | sign-off mutants, run 076 |
| Line and branch coverage | 90% | pass at every level | 670 of 670, 313 of 313 | sign-off coverage, run 076 |
| Hand-off views | every level | not built on run 076; 30 views of run 066 written and read back | | run 075 |
| Sign-off (`signoff run`, every mode) | SIGNOFF PASS | seg_bank FAIL, fusion FAIL, top FAIL (see below) | OPEN, OPEN, FAIL | run 076 |

seg_bank's verdict (SIGNOFF FAIL: failed routing, drc, lvs, clocks; open
slack, electrical) fails routing, drc, lvs and clocks only because their
pending rows had nothing left under them; those rows are gone from this
commit. fusion's fails drc for the same reason. The top's (SIGNOFF FAIL:
21 passed; failed crossings, drc, lvs, goals; open routing, slack,
electrical, levels) fails drc and lvs for the same reason, goals for the
die area above, and `crossings`, new in this run: with setup taken off the
scan inputs in func (run 069), the command takes `scan_in` as an
asynchronous input and asks for a `[[crossing]]` entry for each of 10 scan
inputs.

CI passed (13 steps, about 18 minutes on the loaded machine) in a fresh
clone of commit 78fcc72 with an empty HOME; the commits after it change
only documents.

## What is closed and what is open

Each class of the closure work, as run 076 left it. Records 068 to 077
hold the causes, fixes and before-and-after tables; `runs/table.rst` has a
row for each run.

- Clock across levels (runs 073, 076). The levels check measures insertion
  on the SPEF from an ideal edge at each partition's clock pin, the views
  give each partition's insertion per corner and the top's tree aims at it.
  In run 076 the six register means spread 36.1 ps at SS (u_fusion at
  414.0 ps, the top at 384.3) and 28.5 ps at FF, against 30: FF closed, SS
  open by 6.1 ps. fusion's clock slew at TT is down to 65.6 ps at 10 pins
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
  076's top then passes them (run 077). Open until a full run.
- Floorplans (runs 070, 071, 076). seg_bank's lane floorplan routes with 0
  violations and passes LVS, DRC and the clock checks. fusion's floorplan of
  run 071 took its router violations from 1,149 to 71 (17 LVS shorts), now
  at the macros' north ends. The top has 2 markers (M3 spacing), and its
  die grew to 377.622 um with seg_bank's wider outline (narrower channels
  committed, not built). Open at fusion and the top.
- Timing after routing (runs 074, 076, 077). The ECO, on by default for
  seg_bank, took its setup from -35.0 ps (its own reading of the route) to
  -22.3 ps at sign-off (lookup index through the index compare into the
  SRAM write data) and routed to 0 violations. At the top it stopped on the congestion of the 44 `pred_*`
  port buffers in the strip north of fusion, and with a whole global route
  it cost 57 ps (run 077), so it is off there; the top signs at -45.0 ps.
  fusion (no ECO) at -69.5 ps. Moving `fetch_valid` to the middle of the
  north edge took the top's global-route TNS from -1.78 to -0.07 ns (run
  077, not yet routed). Open.
- Hold (runs 069, 076). seg_bank and the top pass hold at every corner;
  fusion misses by 11.5 ps at FF on 36 scan inputs between its table rows.
  Open at fusion.
- Electrical (runs 074, 076, 077). Every partition port is buffered.
  seg_bank's 12 slew pins (up to 1.8% over) are gone with the ECO's 10%
  slew margin (run 077, not yet in a full run); fusion has 4, the top 15,
  and with its ECO off the top's 378 ports have no buffer. Open.
- IR (runs 072, 076). Sign-off's ir passes at every level. The own check, at
  the partitions' sign-off power (193.9 mW, against 163.5 mW in run 072),
  reads VSS 2.41% against 2.4% and VDD 4.16%, with the worst VDD drop at the
  top's own cells (26.2 mV, where VSS reads 7.6 mV): a weakness of the VDD
  path to the top region that run 072, on run 066's placement, did not show;
  its cause has not been looked for. Open.
- Utilization (run 076). 60.90% and 60.76% at the routed stage against
  56%. seg_bank's hold repair after the tree put 1,735 hold buffers on 568
  endpoints, most at the SRAM inputs whose clocks stand 23 to 41 ps late:
  most of its growth from 51.8% at placement. Open; no attempt.
- `make signoff` (run 076). Stopped twice at the top, as above; each
  level's sign-off then ran through (the top's in 75 minutes, most of it
  DRC). Open until one run goes through untouched.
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
- The top's own placement does not buffer its ports, and with its ECO off
  no stage does.
- SRAM timing rests on the typical-only fakeram views, so every SRAM
  figure is an estimate.

## Use

The test command is

    make ci

which `.ci/run` calls after installing what it needs. `make` builds every
level from the committed files, stage by stage (`make place-LEVEL`,
`cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL`), and `make signoff`
rebuilds every level to GDS, runs the sign-off command on each
(`SIGNOFF_JOBS`, default 4, sets its `-j`) and then the own checks, and
writes a verdict line for each step to `build/signoff_results.txt`. The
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
