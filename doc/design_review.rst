Havelock-BPU design review
==========================

The table lists the faults of the plan that were known before design work
(R1 to R10), each with its failing case, the fix and the bench run or
sign-off item that covers it. Rows S1 to S3 come from a later reading of the
plan, and the interface specification ("Havelock-BPU interface and register
behaviour") fixes them.

The bench runs named below are those of "Havelock-BPU verification", and all
twelve pass on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One-block loop under full fetch. With the history all ones, every prediction read takes the
       interleave that every update of the block needs, so ``update_ready`` stays low for the loop.
     - serious
     - An update shares a prediction read of its own row, and a pending write replaces that read. An
       update access that has waited 16 cycles displaces one prediction read, whose block is then
       predicted not taken (interface specification, section Table access rules).
     - loop_one and loop_two pass, with at most 48 and 46 offered updates refused in a row
   * - R2
     - Full fetch, updates every cycle, each unit serving updates in order. The head gets its
       interleave in half the cycles at best. A model of the rules gave 0.43 a cycle at depth 8.
     - serious
     - Each unit serves the oldest update that can act, with two write-back rows an interleave.
       The estimate is then about 0.57 at depth 8 (plan, section Update pipeline). The first
       implementation still missed the goal, see F1.
     - workload passes at 0.515 updates a cycle after F1 (0.509 after W5)
   * - R3
     - Two updates of one block in flight. The first moves a bank counter across its midpoint, so the
       second reads another segment bit and trains a fusion counter that its prediction did not use.
       The 32-bit snapshot has no room for the 32 segment bits.
     - minor
     - None in hardware. The rule is stated instead. Fusion trains the counter that the segment bits
       at update time name, in the specification and the model alike.
     - inflight passes
   * - R4
     - ``rst_n`` falls while an update handshake is offered. The sender retires the packet at the
       edge that clears the queue. Gating ``update_ready`` with the pin breaks its 530 ps budget.
     - serious
     - A transfer on any port needs ``rst_n`` high at the edge, on both sides. The queue write is
       qualified by ``rst_n``, and a prediction driven while ``rst_n`` is sampled low is void.
       Since the registered reset the same rule counts from reset edges, two edges after
       ``rst_n`` is sampled low (interface specification, section Reset and clear walk).
     - reset passes
   * - R5
     - A block taken just after the clear walk had its read inside it. Its entry holds X or another
       block's row, and the unknown history bit spreads into every later index.
     - serious
     - Each row-buffer entry has a valid bit that only a completed prediction read sets. A block with
       an invalid entry is predicted with no taken slot and shifts in 0.
     - walk and reset pass. The four-state reset simulation is not written yet.
   * - R6
     - Redirect in cycle *r*. No block is taken at *r* or *r+1*, so an arbiter that reads only after
       a taken block gives *r+1* and *r+2* to a pending write, and the new path has no rows.
     - serious
     - The reads for the first two blocks of the new path are made in *r+1* and *r+2* and count as
       prediction reads. A second redirect replaces them.
     - redirect passes
   * - R7
     - Updates u1 and u2 to one bank row with a flush between them. u1 retires once fusion is done,
       and its bank write-back lands in the cleared table. Segment-disable packets fail alike.
     - serious
     - An update retires only when all five partitions report it done. A configuration packet takes
       effect at the head with nothing pending, and nothing behind it is sent before it leaves.
       After F1 an update is done when it trains, and the packet also waits for ``train_idle``.
     - config passes
   * - R8
     - The bank SRAMs capture the index crossing and must clock within 53 ps of the bank's mean arrival.
       An early clock for the 55 ps SRAM hold needs 30 to 35 ps at FF, 60 to 100 ps at SS.
     - serious
     - seg_bank balances its SRAM clocks with its flops and buffers its SRAM inputs for hold (about
       300 nets, 600 to 900 cells a bank). Fusion may clock its SRAMs early.
     - sign-off clocks and slack at seg_bank, SS and FF, not run (no clock tree yet)
   * - R9
     - The plan gave the top 2.0% of IR drop and each partition 1.0%. With 39 mW of macro power the
       top mesh is estimated at 1.3% to 2.7% depending on its feed, and a partition grid at 0.2%.
     - serious
     - 2.4% for the top and 0.6% for each partition, with the top fed at points on its M9 straps under
       16 um pads on a 50 um pitch for each rail, stated in the plan.
     - sign-off ir at every level, not run
   * - R10
     - A 124 x 84.5 um bank came to 53.5%, a 350 um die left 11 um channels over the 10 um limit, and
       the 500 ps late-select budget used optimistic delays.
     - minor
     - Outlines and die recomputed as the sum of the parts. The late select is about 800 ps from the
       SS tables with clock OCV and skew, which leaves about 250 ps.
     - CI floorplan check passes on the placed seg_bank. Placed slack at SS fails, see F3 to F6.
   * - S1
     - The interleave bit followed ``A[5]`` alone. In regular code the update parity moves in step
       with the prediction reads, so every update finds its interleave busy.
     - serious
     - Bit 0 of ``a2`` and ``f_index`` folds the six lowest block-address bits.
     - workload and redirect pass
   * - S2
     - Updates of one set train out of order, so a per-set history shifted at training takes their
       outcomes in the wrong order.
     - serious
     - The per-set history shifts when the command arrives in fusion, in the order of acceptance,
       whatever the order of table training.
     - inflight and mixed pass
   * - S3
     - Updates queued behind a flush could write back flushed rows, and row-buffer entries read
       before the flush stayed valid.
     - serious
     - The flush packet stays at the head until the walk ends, so no update behind it is sent and the
       walk has no update access to displace. Every row-buffer entry is invalidated as it starts.
     - config and walk pass

The same reading found sound the index bound to block *m-2*, two row-buffer
entries, the snapshot contents, a key change with older updates pending,
synchronous reset with SDFH scan flops, macro fit, pin counts on each edge,
the index crossing and the interface delays.

Faults found by running
-----------------------

The rows below were not found by the plan's review. They showed up when the
first implementation was run on the model, the testbench, the mutants check
and the partition flow, and each was fixed in the specification or the RTL.
Timing figures are unplaced at SS with ideal clocks unless marked placed, and
the placed figures are in the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The workload at depth 8 on the plan's rules gave 0.262 updates a cycle with a write fraction
       of 0.432, against the goal of 0.5.
     - serious
     - Every unit takes its interleave bit from ``a2``, an update is done when it trains and
       configuration packets wait for ``train_idle``, four buffer rows per interleave, send at the
       edge that accepts, retire on the last report driven, T and NT saturated after a walk (plan,
       section Update pipeline).
     - workload passes at 0.515 updates a cycle, write fraction 0.258 (0.509 and 0.261 after W5)
   * - F2
     - The RTL clock gate was a latch model on a derived clock, which the simulation of the RTL as
       Yosys reads it (used by the mutants check) can race on. That simulation failed the workload
       run from cycle 305 with no mutant on.
     - serious
     - Plain load enables in the RTL. Synthesis inserts ASAP7 ICG cells on groups of 8 flops or
       more, with the test enable on ``scan_en``.
     - mutants. With the gates gone the run still failed from cycle 305, because the Yosys
       netlist simulates variable-offset part-select writes wrongly. With those writes in
       ``bank_trainer`` and ``fusion`` decoded per position, the no-mutant run passes and 26 of
       30 mutants (control 20 of 20) are caught.
   * - F3
     - The table unit arbitrated and trained a taken-over row in one cycle, and took compares with
       the prediction index deep into its logic. ``lookup_index`` to the macros had -285 ps and
       register to register -403 ps.
     - serious
     - A taken-over row trains in a later cycle. The table unit was restructured with registered
       row matches, an age matrix, one-hot row states and the prediction-index compares in the last
       gates (register to register +75 ps, placed -392 ps, -229 ps with repair).
     - placed timing at SS, still failing
   * - F4
     - The top folded the history segment, address and key in the read cycle. Its registers reached
       the bank index pins in 422 ps against a 300 ps share.
     - serious
     - ``a2`` with the key and one history fold per bank are kept in registers, so
       ``lookup_index`` is one XOR of two registers (161 ps).
     - placed timing of the top with the partitions' views, not run
   * - F5
     - The bank selected by ``h2`` and ``A[5]`` in the late-select cycle. Placed, ``lookup_hist``
       to ``lookup_select`` had -359.8 ps, -224.8 ps with repair.
     - serious
     - ``h2`` is applied when the row-buffer entry fills, and the ``A[5]`` pick loads
       ``lookup_select`` at the edge that takes the block (``lookup_hist`` +166.1 ps, bank
       registers to ``lookup_select`` +142.9 ps).
     - placed timing of seg_bank at SS, no run record yet
   * - F6
     - Fusion trained from the segment lanes in the cycle they arrived. Placed, the worst fusion
       path ran from ``train_seg_tag1`` into the fusion unit at -1,094.9 ps.
     - serious
     - The bank drives its lanes in the training cycle and fusion registers them in a per-tag
       segment store, so fusion trains from the next cycle (lane inputs -576.6 to -114.2 ps).
     - placed timing of fusion at SS, -489.3 ps and still failing

The sign-off items of R8 and R9 are pending the clock tree, routing and IR
runs.

Registered reset
----------------

The registered reset (plan, section Reset and clear walk) changes the
interface after RTL freeze, so its specification was reviewed in the same
way before the RTL was changed. The rows below are that review's faults,
each fixed in the specification unless the row says otherwise. Rows RR1 to
RR4 and RR6 to RR8 are covered on the RTL with the registered reset, whose
runs are listed in "Havelock-BPU verification".

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RR1
     - "Every register is reset" also covers the pin and entry registers. Reset to 0, they hold
       the block in reset once ``rst_n`` has pulsed; reset to 1, they let edges with ``rst_n`` low
       take transfers every other pair of edges.
     - medium
     - The pin and entry registers have no reset and load at every edge, and every other register
       is reset from the entry register of its level.
     - reset and walk runs; the top's mutants check, whose two mutants of the pin registers the
       walk run catches
   * - RR2
     - At power-up edges 0 and 1 have no edge two earlier, so they are neither reset edges nor
       ordinary edges, and a packet offered there has no defined outcome.
     - medium
     - ``rst_n`` must be low from the first edge, nothing is offered or counted before the first
       reset edge, and the outputs are undefined up to the cycle that ends at it.
     - bench file checks (a trace that checks cycle 2 or earlier fails), four-state run from
       cycle 3
   * - RR3
     - "Predictions are driven" for the blocks taken at *p* and *p+1*, but the one of *p* ends at
       reset edge *p+2* and is void, and the one of *p+1* is never driven. Cycle *p+2* was missing
       from the table, and a one-cycle pulse has only one edge with ``rst_n`` low.
     - medium
     - The two cases are stated, the table has a row for cycle *p+2*, and the text names edges *p*
       and *p+1*.
     - reset run (trace and schedule rule)
   * - RR4
     - After a reset edge ``pred_taken``, ``pred_slot`` and ``pred_snapshot`` had no stated value,
       and "hold their last values" said otherwise. The ``a2`` and ``f_index`` of an entry never
       filled reach ``pred_snapshot`` in cycle *R+2*.
     - medium
     - A reset edge clears the prediction outputs and the ``a2`` and ``f_index`` of every entry to
       0, as the RTL and the model already did.
     - every bench run from cycle 3, reset run in mid-traffic
   * - RR5
     - The top's -96.9 ps into ``u_seg_bank0/fetch_valid`` is given as a reason, but the take still
       waits for ``redirect_valid`` at 530 ps, 3.3 ps less than the reset pin.
     - medium
     - None in this change. An OpenSTA probe of the routed top of run 066 puts the path at -92.0 ps
       from ``redirect_valid`` (-99.8 ps from ``rst_n``), so the change gains about 8 ps there. The
       plan says so, and the path stays open under the top's slack item with a remedy still to
       find.
     - probe on the run 066 database, not kept; the top's next sign-off run
   * - RR6
     - Every port now counts transfers from reset edges. A sender built to the frozen rule takes a
       packet twice or loses one around a short pulse, and a fetch at edge *q* is dropped.
     - medium
     - The plan's freeze note calls it a port protocol change, the integration notes give the
       rule of the other side, and cycle *R* is named as the first cycle after reset.
     - reset run, with fetches, redirects and offers at edges *q* and *q+1* and accesses at *R*
   * - RR7
     - ``fetch_valid`` and ``fetch_redirect`` still scale with the period in ``shift``, from the
       reset pin that no longer feeds them.
     - low
     - None in the constraints, whose fetch lines this change does not edit. Their ``func`` delays
       would do, and no shift path is near failing on the 10 ns period. "Partition port budgets"
       says so.
     - none
   * - RR8
     - R4 claimed "reset passes" with no RTL for the change, the plan called the freeze commit the
       last to change ``rtl/``, and gave the new chain lengths as if measured.
     - low
     - Freeze wording fixed, and chain lengths marked as derived from the flop counts where no
       stitched chain measures them. R4 is covered by the reset run on the new RTL.
     - reset run on the RTL with the registered reset

Write data from buffer state
----------------------------

Taking the prediction index off the SRAM write data (plan, section Write
data from buffer state) changes the table access rules after RTL freeze, so
the plan and the specification with the change were read once more on their
own, against the requirements, before the RTL was changed. The first draft
clocked the buffer-row data registers after the SRAM pins by delay buffers
ahead of their clock gates. W1, W4, W9 and W10 are faults of that draft, and
it was withdrawn: no register is clocked apart, and seg_bank's SRAM clock
pins move from 30 ps after the register mean to the mean (plan, section
Clock groups). The probes named below are bench runs on RTL edited for the
probe and then restored.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - With the data registers late, every short path from row state, owner and trainer controls
       into them (a returning row's load select, the clock-gate enables) misses hold at FF by
       about the offset, on 2,048 flops in a bank and 2,560 in fusion.
     - serious
     - The late group is withdrawn. The write data meet the macro's hold through the position of
       the SRAM clock pins instead.
     - record 092 (hold cells at the tree and global route by level)
   * - W2
     - The draft took 50 ps of SRAM hold and 20 ps between group means, where the derated hold,
       uncertainty and OCV need about 35 ps between the earliest data flop and the latest SRAM
       pin. The SRAM pin positions quoted in the plan disagreed with each other.
     - medium
     - No offset between groups. The SRAM pins' offsets from the register mean are taken from each
       run's clock report and written in the plan with the run that gave them.
     - record 092, FF hold on the write-data pins at sign-off
   * - W3
     - The write-row select (lowest trained dirty row) and the walk flag also reach the write data
       and launch from the ordinary tree, so a late SRAM clock gives them too little hold.
     - medium
     - With the SRAM pins at the register mean every write-data source is a register of the same
       tree. The walk drives its clear values through the same select, from the walk state.
     - record 092, FF hold on the write-data pins at sign-off; walk run
   * - W4
     - Scan chains stitched by location hop between early and late flops, which misses hold in
       shift at FF.
     - medium
     - No late group, so no such hop.
     - shift-mode hold at sign-off
   * - W5
     - The plan still gave 0.515 updates a cycle in three places, and 0.509 is only 1.8% above the
       goal. Other full-fetch programs fall below it.
     - serious
     - None found. The testbench measures 0.509 on the workload but 0.339 on workload_12, 0.216
       on loop_one and 0.096 on loop_two, and the model gives 0.409 to 0.458 on three other
       programs of the generator. Each unit takes its interleave from ``a2``, so a loop's
       predictions hold the interleave that its updates need, and an update takes about 20
       cycles from send to retirement where depth 8 allows 16 at 0.5. The rule changes tried in
       the model lowered the rate on other programs or displaced most prediction reads (record
       102). The goal is listed as a miss.
     - ``bench_min_updates_per_cycle`` (sign-off goals), failing
   * - W6
     - One-block loop, X predicted every cycle at row P. Row 0 holds P and alternates between held
       and trained dirty, row 1 holds Q trained dirty. Each displacement can fall on a cycle in
       which row 0 is the lowest writable row, so it writes row 0 and row 1 waits for as long as
       updates of P keep that cadence. The rule predates this change.
     - medium
     - None in this change. The proposed rule (a displacement whose write is the prediction's own
       row performs the prediction and keeps the counter at 16) needs its own model, traces and
       review. It is listed as a weakness in the verification note.
     - none; loop_one and loop_two bound the refusals that the bench sees
   * - W7
     - A held row that trains at the prediction's edge gives its trained counters when it is dirty,
       but a clean held or returning row gives the macro's counters from before the training.
     - low
     - Intended: a clean row matches the macro, and only a dirty row is taken from the buffer. The
       specification's table of meeting requests states it.
     - traces with the model's count ``prediction_meets_training`` (81 in the workload)
   * - W8
     - A prediction that meets a dirty row it does not write still reads the macro, and the data
       are not used.
     - low
     - None. Gating the macro enable with the compare puts the index on the enable pins, and using
       the cycle for the write would put it on the address select. Both were weighed against the
       read's power, which the power item of sign-off counts.
     - power at sign-off
   * - W9
     - A late data group would start the bank's combinational ``train_seg_bits`` paths 80 to 90 ps
       late at SS, outside the 53 ps window of the clock check.
     - low
     - No late group.
     - clocks at sign-off
   * - W10
     - A mean over all flops would move by about 33 ps with a late group, and the views, the levels
       check and the top's taps would disagree.
     - low
     - No late group, so the insertion stays the mean over every register.
     - levels check
   * - W11
     - No figure showed the gain, and fusion's next worst path is likely the index compare into
       the write enable.
     - low
     - Placed and global-route figures of both partitions before and after.
     - record 092
   * - W12
     - The fill select could route 256 bits of each lane to the row buffer across the macro
       column.
     - low
     - Each lane selects its row by the registered compare inside the table unit, and the unit
       sends one word (of which the bank reads 128 bits and fusion 160).
     - global route overflow in record 092
   * - W13
     - Figures and wording in the plan disagreed: the source of the 3,389 hold cells, 50 against 55
       ps of SRAM hold, the stale open item on SRAM input hold, the claim that no port path ends on
       fusion's macros, and rule 3's fill edge.
     - low
     - Fixed in the plan and the specification.
     - none

The reading also asked for traces of each new case. The model counts them on
the ten traces, and each occurs: a prediction that meets a dirty row it does
not write (``prediction_from_buffer``, 748 in the workload), a held dirty row
that trains at the prediction's edge (``prediction_meets_training``, 81), a
prediction write with a take-over at the same edge
(``prediction_meets_take_over``, 153), a filled row freed and allocated again
in the fill cycle (``fill_row_reallocated``, 219), a displacement that meets
a dirty row (``displaced_hit``, 13) and a prediction that meets a bank row
with one dirty table (``prediction_from_one_dirty_table``, 1,007). A model
that gives the row before the edge instead of after it changes six of the
ten expected traces. Bench probes fail on each of these RTL edits: the old
write rule (every dirty hit written), the bank or fusion or choice fill
ignoring the buffer, and the compare registered without the prediction's
interleave.

Outline after run 095
---------------------

fusion ended run 095 at 58.75% utilization, over the window, because its
growth allowance of 0.08 was below the 14.9% that it grew from the scan
netlist to the routed design. The allowance becomes 0.14, which makes
fusion 138.24 um high in place of 133.92 um, and the die goes back to its
fixed width of 376.758 um from the 375.894 um of run 095 (plan, sections
Floorplan and Outline at RTL freeze). The change was read on its own
against the requirements, the plan and the specification before any run
was built on it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The outlines are still derived in every run. fusion stays 138.24 um high only while its
       synthesized area is within 4,425 to 4,531 um2, and a bank that narrows by five 0.432 um
       steps would widen the channels past 10 um.
     - medium
     - The floorplan stops if a bank-to-middle channel would exceed 10 um, and the plan states
       the band of synthesized area that keeps fusion's height. The outlines stay derived, so an
       RTL change that leaves the band moves the top region with it.
     - top floorplan (channel check); levels check
   * - O2
     - 8.01 um channels put fusion's origin off the site and M5 grids, so the ``pred_*`` pins
       would miss the top's tracks.
     - medium
     - None needed in the flow: the top's floorplan already moves each block onto its M4 and M5
       tracks, by less than one pitch toward the middle. The built channels are 8.064 and
       7.974 um, written in the integration notes.
     - top floorplan on the new outline (PDN stage built without errors)
   * - O3
     - fusion's south edge moves 4.32 um south, which lengthens the late select from the upper
       banks, the take into the far banks' ``fetch_valid`` and the index to the upper banks, all
       paths with small or negative margin.
     - medium
     - The port budgets are not changed. The next full run's budget check and flat timing show
       the effect.
     - check-budgets, flat-timing
   * - O4
     - The headroom to 57% is about 91 um2, measured on a fusion that does not yet meet timing,
       and part of the growth was not assigned to a cause.
     - medium
     - The fallback is the next step, 140.4 um (54.7%), with a top region of 39.9 um.
     - levels check
   * - O5
     - The plan's outline tables, channel widths, top-region height, allowance and the row count
       of the ``pred_*`` strip were stale.
     - low
     - Fixed in the plan and the integration notes.
     - none
   * - O6
     - The outline joins the locked limits at RTL freeze.
     - low
     - The locked limits bound the die area only (68,970 um2), which the fixed width keeps. No
       limit changes.
     - sign-off goals
   * - O7
     - The die widens by 0.864 um against run 095, so the bump sites and the feed points move.
     - low
     - The committed feed points were written for the 376.758 um die; the feed script on the new
       floorplan writes the same file.
     - top IR (sign-off and make ir-havelock_bpu)
