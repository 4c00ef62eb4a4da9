Havelock-BPU design review
==========================

The plan was reviewed before design work by reading the requirements and the
plan alone. Each failing case was worked by hand through the plan's pipeline,
tables, budgets and floorplan, and the budgets were recomputed. Rows S1 to S3
come from a second reading of the plan, and the interface specification
("Havelock-BPU interface and register behaviour") already fixes them.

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
     - loop_one, loop_two
   * - R2
     - Full fetch, updates every cycle, each unit serving updates in order. The head gets its
       interleave in half the cycles at best. A model of the rules gave 0.43 a cycle at depth 8.
     - serious
     - Each unit serves the oldest update that can act, with two write-back rows an interleave.
       The estimate is then about 0.57 at depth 8 (plan, section Update pipeline).
     - workload (``updates_per_cycle`` at least 0.5)
   * - R3
     - Two updates of one block in flight. The first moves a bank counter across its midpoint, so the
       second reads another segment bit and trains a fusion counter that its prediction did not use.
       The 32-bit snapshot has no room for the 32 segment bits.
     - minor
     - None in hardware. The rule is stated instead. Fusion trains the counter that the segment bits
       at update time name, in the specification and the model alike.
     - inflight
   * - R4
     - ``rst_n`` falls while an update handshake is offered. The sender retires the packet at the
       edge that clears the queue. Gating ``update_ready`` with the pin breaks its 530 ps budget.
     - serious
     - A transfer on any port needs ``rst_n`` high at the edge, on both sides. The queue write is
       qualified by ``rst_n``, and a prediction driven while ``rst_n`` is sampled low is void.
     - reset
   * - R5
     - A block taken just after the clear walk had its read inside it. Its entry holds X or another
       block's row, and the unknown history bit spreads into every later index.
     - serious
     - Each row-buffer entry has a valid bit that only a completed prediction read sets. A block with
       an invalid entry is predicted with no taken slot and shifts in 0.
     - walk, reset, four-state reset simulation
   * - R6
     - Redirect in cycle *r*. No block is taken at *r* or *r+1*, so an arbiter that reads only after
       a taken block gives *r+1* and *r+2* to a pending write, and the new path has no rows.
     - serious
     - The reads for the first two blocks of the new path are made in *r+1* and *r+2* and count as
       prediction reads. A second redirect replaces them.
     - redirect
   * - R7
     - Updates u1 and u2 to one bank row with a flush between them. u1 retires once fusion is done,
       and its bank write-back lands in the cleared table. Segment-disable packets fail alike.
     - serious
     - An update retires only when all five partitions report it done. A configuration packet takes
       effect at the head with nothing pending, and nothing behind it is sent before it leaves.
     - config
   * - R8
     - The bank SRAMs capture the index crossing and must clock within 53 ps of the bank's mean arrival.
       An early clock for the 55 ps SRAM hold needs 30 to 35 ps at FF, 60 to 100 ps at SS.
     - serious
     - seg_bank balances its SRAM clocks with its flops and buffers its SRAM inputs for hold (about
       300 nets, 600 to 900 cells a bank). Fusion may clock its SRAMs early.
     - sign-off clocks and slack at seg_bank, SS and FF
   * - R9
     - The plan gave the top 2.0% of IR drop and each partition 1.0%. With 39 mW of macro power the
       top mesh is estimated at 1.3% to 2.7% depending on its feed, and a partition grid at 0.2%.
     - serious
     - 2.4% for the top and 0.6% for each partition, with the top fed at points on its M9 straps under
       16 um pads on a 50 um pitch for each rail, stated in the plan.
     - sign-off ir at every level
   * - R10
     - A 124 x 84.5 um bank came to 53.5%, a 350 um die left 11 um channels over the 10 um limit, and
       the 500 ps late-select budget used optimistic delays.
     - minor
     - Outlines and die recomputed as the sum of the parts. The late select is about 800 ps from the
       SS tables with clock OCV and skew, which leaves about 250 ps.
     - CI floorplan check, sign-off placement and slack at SS
   * - S1
     - The interleave bit followed ``A[5]`` alone. In regular code the update parity moves in step
       with the prediction reads, so every update finds its interleave busy.
     - serious
     - Bit 0 of ``a2`` and ``f_index`` folds the six lowest block-address bits.
     - workload, sequential stretch of redirect
   * - S2
     - Updates of one set train out of order, so a per-set history shifted at training takes their
       outcomes in the wrong order.
     - serious
     - The per-set history shifts when the command arrives in fusion, in the order of acceptance,
       whatever the order of table training.
     - inflight, mixed
   * - S3
     - Updates queued behind a flush could write back flushed rows, and row-buffer entries read
       before the flush stayed valid.
     - serious
     - The flush packet stays at the head until the walk ends, so no update behind it is sent and the
       walk has no update access to displace. Every row-buffer entry is invalidated as it starts.
     - config, walk

No testbench run is in the repository yet, so no row is covered by a passing
run today. The runs named above are those of the plan's Verification section.
The sign-off items of R8, R9 and R10 are pending the physical runs.

The same reading found sound the index bound to block *m-2*, two row-buffer
entries, the snapshot contents, a key change with older updates pending,
synchronous reset with SDFH scan flops, macro fit, pin counts on each edge,
the index crossing and the interface delays.
