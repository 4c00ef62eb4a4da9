Havelock-BPU interface and register behaviour
=============================================

Havelock-BPU predicts the directions of the eight 4-byte slots of one 32-byte
fetch block every cycle. This note gives what is seen at the ports and in the
architectural registers, cycle by cycle, so that the design can be verified
from it. The reference model in ``model/`` follows it line by line. The plan
(``doc/plan.rst``) gives the reasons behind the choices.

Conventions
-----------

There is one clock, ``clk``, and every register changes on its rising edge.
Cycle *c* is the clock period that ends with edge *c*. An input driven in
cycle *c* is sampled at edge *c*, and a register loaded at edge *c* is seen
in cycle *c+1*. ``rst_n`` is synchronous and active low, and it acts two edges
after it is sampled (section Reset and clear walk). All widths are in
bits, bit 0 is the least significant, and ``D`` is the parameter
``UPDATE_QUEUE_DEPTH`` of the top (8 as built, 4 to 8 allowed).

For a fetch address ``A`` we write ``B = A[47:5]`` for its block address and
``A[4:2]`` for its entry slot. Counters are two bits wide, count up when
taken and down when not taken, saturate at 0 and 3, and predict taken when
their upper bit is set.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1066.6 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, acting two edges after it is sampled
   * - ``fetch_valid``
     - in
     - 1
     - A fetch block is presented
   * - ``fetch_addr``
     - in
     - 48
     - Its address
   * - ``pred_valid``
     - out
     - 1
     - A prediction is driven
   * - ``pred_taken``
     - out
     - 8
     - Taken mask, one bit a slot
   * - ``pred_slot``
     - out
     - 3
     - First taken slot, 0 when none is taken
   * - ``pred_snapshot``
     - out
     - 32
     - ``{pred_dir[7:0], choice_dir[7:0], f_index[6:0], a2[8:0]}``
   * - ``redirect_valid``
     - in
     - 1
     - Restart fetch on a new path
   * - ``redirect_addr``
     - in
     - 48
     - Address of the block two before the first block of the new path
   * - ``redirect_hist``
     - in
     - 128
     - History that the first block of the new path is predicted with
   * - ``update_valid``
     - in
     - 1
     - An update or configuration packet is offered
   * - ``update_ready``
     - out
     - 1
     - The queue takes it at this edge; driven from a register
   * - ``update_addr``
     - in
     - 48
     - Fetch address of the resolved block, or the packet's fields
   * - ``update_hist``
     - in
     - 128
     - History that the block was predicted with, before its own bit
   * - ``update_branch``
     - in
     - 8
     - Slots that hold a resolved branch; all zero marks a packet
   * - ``update_taken``
     - in
     - 8
     - Outcome of each branch slot
   * - ``update_snapshot``
     - in
     - 32
     - ``pred_snapshot`` as it was driven for this block
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs

A transfer on any port needs the sampling edge not to be a reset edge, that
is, ``rst_n`` must have been sampled high two edges earlier. The fetch port
has no back-pressure. The update port is valid/ready: a packet is accepted
at edge *c* when ``update_valid`` and ``update_ready`` are 1 at that edge
and *c* is not a reset edge. ``update_valid`` and the packet may change in
any cycle, and only the accepting edge counts. A prediction driven in a cycle whose ending edge
is a reset edge is void. The logic on the other side of each port must
apply the same rule, with its own copy of ``rst_n`` delayed by two edges and
not with ``rst_n`` as it stands at the edge.

Index functions
---------------

All index functions are XOR folds. For a vector ``x``, ``fold_n(x)`` is the
XOR of its consecutive ``n``-bit chunks starting at bit 0, the last chunk
zero-extended.

.. list-table::
   :header-rows: 1

   * - Name
     - Bits
     - Definition
   * - ``afold9(B)``
     - 9
     - ``fold_9(B)`` with bit 0 XORed with ``B[5:1]``, so that bit 0 is the
       parity of ``B[5:0]`` and the higher chunks' bit 0
   * - ``afold7(B)``
     - 7
     - ``fold_7(B)`` with bit 0 XORed with ``B[5:1]``
   * - ``a2``
     - 9
     - ``afold9(B) ^ key`` of the block two earlier
   * - ``set``
     - 5
     - ``B[4:0] ^ B[9:5]`` of the block two earlier
   * - ``f_index``
     - 7
     - ``afold7(B) ^ fold_7(psh[set])`` of the block two earlier, with bit 0
       replaced by bit 0 of ``a2``
   * - ``bank_index[K]``
     - 9
     - ``a2 ^ {fold_8(S), 1'b0}``, where ``S`` is bits ``[32K+31:32K]`` of the
       history the block is predicted with, with that history's bits 1 and
       0 taken as 0

Bit 0 of ``a2`` folds the six lowest block-address bits, so that sequential
code uses both interleaves. Every ``bank_index`` and ``f_index`` takes its bit
0 from ``a2``, so one update needs the same interleave in all six table units,
and the interleave that a prediction read leaves free is the same in all of
them.

Tables
------

Every table index has an interleave bit (bit 0: even rows in macro E, odd
rows in macro O) and a macro address (the other bits).

.. list-table::
   :header-rows: 1

   * - Table
     - Rows
     - Row bits
     - Counter ``c`` of slot ``s`` at bits
     - Counter select
     - After a clear walk
   * - T (each bank)
     - 512
     - 128
     - ``[16s+2c+1 : 16s+2c]``
     - ``c = 4*h1 + 2*h2 + A[5]``
     - ``2'b11``
   * - NT (each bank)
     - 512
     - 128
     - ``[16s+2c+1 : 16s+2c]``
     - as T
     - ``2'b00``
   * - choice
     - 512
     - 64
     - ``[8s+2c+1 : 8s+2c]``
     - ``c = A[6:5]``
     - ``2'b10``
   * - fusion
     - 128
     - 256
     - ``[32s+2c+1 : 32s+2c]``
     - ``c = {g3, g2, g1, g0}``
     - ``2'b01``

``h1`` is the history bit of the block one earlier and ``h2`` that of the
block two earlier. ``gK`` is the segment bit of bank ``K`` for the slot. The
per-set histories ``psh[0..31]`` are 16-bit registers, cleared by a walk,
and an outcome enters at bit 0.

Fetch and prediction
--------------------

**Blocks.** A fetch is taken at edge *e* when ``fetch_valid`` is 1, *e* is
not a reset edge and no redirect was taken at edge *e* or *e-1*. A redirect
is taken at edge *e* when ``redirect_valid`` is 1 and *e* is not a reset
edge. The taken fetches are
the blocks ``m = 0, 1, 2, ...`` in order, with ``E(m)`` the edge that took
block *m*.

**History.** ``H`` is the 128-bit global history, bit 0 newest. Block *m*'s
prediction is formed in cycle ``E(m)+1``, and at edge ``E(m)+1`` ``H`` shifts
in its history bit, 1 when its taken mask is not zero. A redirect taken at
that edge loads ``H`` from ``redirect_hist`` instead. A reset edge clears
``H``.

**Prediction reads.** A prediction read happens in the cycle after each edge
that takes a block, and in the two cycles after each edge that takes a
redirect. It reads one row of every table (bank T and NT, choice and fusion)
for a later block:

* after ``E(m)``: the rows of block *m+2*, with ``a2``, ``set`` and
  ``f_index`` from block *m*'s address, and ``bank_index`` from ``H`` shifted
  up by two (``H`` then holds the history through block *m-1*);
* after a redirect edge *r*: the rows of the first block of the new path,
  with ``redirect_addr`` as the block two earlier and ``redirect_hist`` as
  its history; after edge *r+1*: the rows of the second block, with the same
  address and ``redirect_hist`` shifted up by one.

``f_index`` uses ``psh`` as it stands in the read cycle. The key is the one
in force in the read cycle. A second redirect at *r+1* replaces the reads
that the first would make at *r+2*.

**Row buffers.** Each partition keeps two row-buffer entries a table, one for
even and one for odd blocks. Block 0 and the first block after a redirect are
even. The read of a block's rows fills its entry at the edge that ends the
cycle after the read. The entry holds the counters' upper bits, ``a2`` and
``f_index`` (fusion), and a valid bit. The valid bit is set only when the
read was performed, which it is not when it falls in a clear walk or is
displaced (below), and only when no walk is active in the cycle of the fill.
Every entry becomes invalid at the edge at which a walk starts.

**Prediction.** In cycle ``E(m)+1`` block *m* is predicted from its entries.
The block is *live* when every entry that it uses (four banks, choice and
fusion) is valid and the predictor is enabled. For each slot ``s``:

* ``choice_dir[s]`` is the choice counter's upper bit for ``c = A[6:5]``;
* ``gK[s]`` is bank ``K``'s T counter upper bit when ``choice_dir[s]`` is 1
  and NT otherwise, for ``c = 4*h1 + 2*h2 + A[5]``, and 0 when segment ``K``
  is disabled;
* ``pred_dir[s]`` is the fusion counter's upper bit for ``c = {g3,g2,g1,g0}``.

When the block is not live, ``pred_dir`` and ``choice_dir`` are 0. The taken
mask is ``pred_dir`` with the slots below ``A[4:2]`` cleared, ``pred_slot``
is its lowest set bit (0 when it is zero), and ``pred_snapshot`` carries
``pred_dir``, ``choice_dir`` and the entry's ``f_index`` and ``a2``. These
are driven in cycle ``E(m)+2`` with ``pred_valid`` 1. When edge ``E(m)+1``
takes a redirect, ``pred_valid`` is 0 in that cycle and the other prediction
outputs hold their last values, as in every cycle without a prediction.
When it is a reset edge, it clears all four outputs to 0, as every reset
edge does.

The prediction leaves two cycles after the fetch address arrives.

Update queue
------------

``update_ready`` in cycle *c+1* is 1 when edge *c* was not a reset edge, no
walk is active after it and the queue holds fewer than ``D`` packets. Accepted
packets enter the queue in order. A packet whose ``update_branch`` is zero is
a configuration packet, any other an update.

An update is decoded at entry into the fields that the partitions need:
``bank_index[K]`` from ``a2 = update_snapshot[8:0]`` and ``update_hist``,
the bank counter select ``{h1, h2, A[5]} = {update_hist[0], update_hist[1],
update_addr[5]}``, the choice select ``update_addr[6:5]``, ``f_index =
update_snapshot[15:9]``, ``choice_dir = update_snapshot[23:16]``,
``pred_dir = update_snapshot[31:24]``, the set of ``update_addr`` and the
branch and taken masks.

**Send.** Updates are sent to all five partitions in queue order, at most one
per cycle, by one registered command. The command carries a 3-bit tag, which
counts sent updates modulo 8, and the enables in force in the sending cycle:
the training enable, and for each bank the training enable ANDed with its
segment enable. An update is sent at the edge that accepts it when the queue
holds no other packet waiting to be sent, and otherwise in a later cycle. A
configuration packet counts as waiting to be sent until the edge after the
one at which it leaves, so an update accepted at that edge is sent one edge
later with the new enables. Sending stops at a configuration packet until it has
taken effect and left the queue.

**Retire.** Each partition reports, by a registered tag mask, each update
that it has finished. The head update leaves the queue at the edge that ends
the first cycle in which all five reports have been driven, in that cycle or
before. At most one packet leaves the queue at an edge, always the head.

**Latencies.** Every crossing between the top and a partition, and from a
bank to fusion, passes one register, so each step below costs one edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Update accepted
     - *a*
   * - Sent at the earliest (command register loads)
     - *a*
   * - Command arrives in every partition (pending, ``psh`` shifted)
     - *s+1* for a send at *s*
   * - Training in a bank (segment bits register loads)
     - *t*
   * - Fusion can train from the cycle in which the lane drives the bits
     - *t+1*
   * - Done in a partition (``train_done`` register loads)
     - *d*
   * - Head leaves the queue when the last report is driven
     - *d+1* at the earliest
   * - ``update_ready`` reflects the free place
     - seen in the cycle after that edge

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - ``update_addr`` bits
     - Register
     - After reset
   * - 0
     - predictor enable
     - 1
   * - 1
     - training enable
     - 1
   * - 5:2
     - segment enables, bit 2 for bank 0
     - 4'b1111
   * - 14:6
     - index key
     - 0
   * - 15
     - flush command
     - (not stored)

The other bits of ``update_addr`` and the packet's other fields are ignored.

A packet takes effect in the first cycle in which it is at the head of the
queue, so every earlier update has trained, and every partition drives
``train_idle`` high, so every earlier write-back has been written. All
registers load at the edge that ends that cycle. Without the flush bit the packet leaves the queue
at that same edge. With it, a clear walk starts at the next edge, and the
packet leaves at the edge of the walk's last write. No update behind a packet
is sent before the packet has left.

Reset and clear walk
--------------------

``rst_n`` passes two registers before it reaches the logic. The first
stands at the top beside the pin, in one copy for each partition and one for
the top's own logic. The second stands at the entry of each partition and of
the top's own logic, and every other register of that level is reset from
it. These reset registers have no reset of their own and load at every
edge. The block therefore behaves exactly as if ``rst_n`` arrived two cycles
later. Edge *c* is a *reset edge* when edge *c-2* sampled ``rst_n`` low.

At a reset edge every other register is reset: the queue is emptied, ``H``
cleared, the configuration registers take their reset values, every
row-buffer entry becomes invalid with its ``a2`` and ``f_index`` cleared,
``pred_taken``, ``pred_slot`` and ``pred_snapshot`` are cleared and a walk is
pending. The per-set histories ``psh`` are the exception. The walk clears
them at every edge from the one after the first reset edge, and nothing
reads them before the walk ends, so no port sees the difference. No port
accepts a transfer at a reset edge. After reset the block two earlier is
taken as address 0.

For ``rst_n`` sampled high at edges *p-2* and *p-1*, low at edges *p* to
*q-1* and high from edge *q* on, the reset edges are *p+2* to *q+1*, and
*R* = *q+2* is the first edge out of reset. Edges *p* and *p+1* are
ordinary edges, at which fetches, redirects and packets are taken as at any
other edge. The block taken at *p-1* is predicted in cycle *p+1* as usual.
The block taken at *p* is driven in cycle *p+2*, which ends at a reset edge,
so that prediction is void, and the block taken at *p+1* is not predicted.
Packets accepted at *p* or *p+1* are emptied from the queue with the rest.
Cycle *R* is the first cycle after reset, and a fetch or redirect presented
at a reset edge is not taken.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Seen at the ports and in the tables
   * - Edges *p* and *p+1*
     - Ordinary edges
   * - Cycle *p+2*
     - ``pred_valid`` and ``update_ready`` may be 1, but the prediction is
       void and no packet is accepted at edge *p+2*
   * - Edges *p+2* to *q+1*
     - Reset edges, no transfer accepted, row 0 of every macro written from
       edge *p+3* on
   * - Cycles *p+3* to *R+1*
     - ``pred_valid`` 0
   * - Cycles *p+3* to *R+255*
     - ``update_ready`` 0
   * - Edge *R*
     - First edge that can take a fetch or a redirect, walk writes row 0
   * - Edge *R+i*, *i* = 0 to 255
     - Walk writes row *i*
   * - Cycle *R+2*
     - First cycle that can carry ``pred_valid`` 1, for a block taken at *R*
       and predicted with no taken slot
   * - Cycle *R+256*
     - First cycle that can carry ``update_ready`` 1

After power-up ``rst_n`` must be low from the first edge. The state of the
block is undefined until the first reset edge, so the other side of a port
must neither offer nor count a transfer before it, and the outputs are
undefined up to the cycle that ends at it (cycles 0 to 2 when ``rst_n`` is
low from edge 0).

A walk writes rows 0 to 255 of all 20 macros with the values of section
Tables, one row an edge, and clears ``psh``. A 64-row macro is written at
rows ``i mod 64``. At the first reset edge the macros may still take an
access of the state before reset, whose row the walk writes again, so no
port sees it. After a flush packet takes effect at edge *f*, the walk starts
at edge *f+1*, which clears ``psh`` and every row-buffer valid bit, and
writes row *i* at edge ``f+2+i``. During a walk no prediction read is
performed and no update accesses a table, so every block whose read falls in
the walk is predicted with no taken slot.

Table access rules
------------------

Each table unit is one table, except that a bank's T and NT tables share one
unit because they share an index. There are six units: four banks, choice
and fusion. Each has the two interleaves E and O, which run on their own, and
for each interleave a write-back buffer of four rows. An update uses one row
of each unit. In a unit, an update is *pending* from the edge at which its
command arrives until its row has been read or taken over, and *done* once
it has trained. Its change can then still wait in a buffer row to be
written, so a partition also drives ``train_idle``, a register loaded at each
edge with 1 when no buffer row of any of its units was in use in the cycle
that the edge ends. It lags the rows by one cycle, which is safe because an
update is reported done no sooner than its row leaves the reading and held
states.

Age order in a unit is the order of arrival. Each write-back buffer row has a
state (reading, held, trained), a dirty flag for each table of the unit and
an owner (the update that still has to train it).

Every rule below is evaluated from the state at the start of the cycle, and
its effects happen at the edge that ends it. For interleave X of a unit in a
cycle without a walk:

1. **Return.** A row that was read in the previous cycle is loaded with the
   macro's read data. If its owner can train, it trains now. Otherwise it
   becomes held.
2. **Held training.** Otherwise the lowest-numbered held row whose owner can
   train, trains now.
3. **Prediction access.** When this cycle's prediction read uses X, it takes
   the macro unless displaced (rule 6). If a buffer row holds the same row
   and is dirty, the prediction's row-buffer entry loads, at the next edge,
   that buffer row's data as the edge that ends this cycle leaves them, so a
   held row that trains at that edge gives its trained data. If that buffer row is also
   the lowest-numbered row that is trained and dirty, the macro writes it
   (each table whose dirty flag is set) in place of the read and its dirty
   flags clear. In every other case the macro reads the row, and with a
   dirty buffer row its read data is not used.
4. **Update action.** An update is *forwardable* when a trained buffer row
   holds its row, and *readable* when no buffer row holds its row and a
   buffer row is free. When X has a prediction access, the oldest pending
   update that is forwardable, or readable with the prediction's row, acts:
   a forwardable one takes the buffer row over, a readable one takes the
   prediction's read data in the next cycle as its own read. When X has no
   prediction access, the oldest pending update that is forwardable or
   readable acts, a readable one by reading its row. When none can act, the
   lowest-numbered buffer row that is trained and dirty is written. A
   forward is not allowed in a cycle in which rule 1 or rule 2 trains.
5. **Take-over.** An update that takes a buffer row over becomes its owner,
   and the row becomes held. It trains by rule 2 in a later cycle, so that
   no training follows an arbitration in the same cycle.
6. **Starvation bound.** An update access *waits* in a cycle in which X has a
   prediction access and either a pending update is readable for a row other
   than the prediction's, or a buffer row other than the prediction's is
   trained and dirty. A counter counts consecutive waiting cycles and clears
   in any other cycle. In a waiting cycle in which the counter reads 16, the
   prediction is displaced: the oldest readable update reads its row, or
   else the lowest-numbered trained dirty row is written, and the counter
   clears. The displaced prediction's row-buffer entry becomes invalid.

**Training.** An update can train at once in a bank and in choice. In fusion
it can train from the cycle in which the last of the four banks drives its
segment bits on a lane (a disabled segment counts as returned, with bits 0).
Training changes the counters of the update's branch slots in the row as
below, and the update is done at that edge. When no dirty flag is then set,
the buffer row is freed. A write frees a trained row, unless an update
takes it over at the same edge, which leaves it held and clean.

* Bank: for each branch slot the counter ``c = {h1, h2, A[5]}`` of T when
  ``choice_dir`` is 1, else of NT, moves toward the outcome. The counter's
  upper bit before the change is the segment bit of the slot, 0 for other
  slots. The bank returns the eight segment bits on the lane of X at the
  edge that ends the training cycle.
* Choice: for each branch slot the counter ``c = A[6:5]`` moves toward the
  outcome, except when its upper bit differs from the outcome and
  ``pred_dir`` equals the outcome.
* Fusion: for each branch slot the counter ``c = {g3, g2, g1, g0}``, from the
  segment bits returned at update time, moves toward the outcome. It can name
  a different counter from the one the prediction used.

An update whose enable in the command is 0 does nothing in that unit and is
done at the edge at which it arrives. The outcome of an update, 1 when any
branch slot is taken, is shifted into ``psh`` of its set at the edge at which
it arrives in the fusion partition, when training is enabled, so that every
set's history follows the order in which updates were accepted.

Table unit, cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above, written out for one interleave ``X`` of one unit. Names in
capitals are buffer-row states. ``age(t) = (t - arrive) mod 8``, where
``arrive`` is the tag that the next command will carry, so a smaller age is
older. "Lowest" means the lowest buffer-row number (0 to 3). Everything on
the right-hand side is the state at the start of the cycle.

.. code-block:: text

   pred      = prediction read this cycle and index[0] == X and no walk
   P         = its index
   ret       = the READING row, if any
   if ret and can_train(ret.owner): train_row = ret, train_data = macro data
   elif ret:                         train_row = none   (ret becomes HELD)
   else: train_row = lowest HELD row with can_train(owner), train_data = its data
   fwd_ok    = train_row is none

   forwardable(t) = pending(t) and index(t)[0] == X
                    and some TRAINED row holds index(t)
   readable(t)    = pending(t) and index(t)[0] == X
                    and no row (any state) holds index(t) and a row is free
   writable(k)    = row k is TRAINED and any dirty flag is set
   hit       = the row holding P with a dirty flag set, if pred
   pw        = hit, if hit is the lowest writable row
   waiting   = pred and (some readable t has index(t) != P
                         or some writable k holds a row other than P)

   if waiting and wait == 16:                      # displacement
       prediction not performed
       if some readable t: oldest such t reads index(t) into the lowest free row
       else: lowest writable k is written
       wait = 0
   elif pred:
       if pw: macro writes pw (dirty tables)
       else: macro reads P
       if hit: prediction data = data of hit after the edge
       else:   prediction data = macro data next cycle
       t = oldest with (forwardable(t) and fwd_ok) or (readable(t) and index(t) == P)
       if t forwardable: t takes over that row
       elif t: t shares the read; lowest free row becomes READING for t
       wait = wait + 1 if waiting else 0
   else:
       t = oldest with (forwardable(t) and fwd_ok) or readable(t)
       if t forwardable: t takes over that row
       elif t: macro reads index(t); lowest free row becomes READING for t
       elif some writable k: lowest such k is written
       wait = 0

At the edge, for each buffer row ``k`` in this order:

.. code-block:: text

   if k was written:  dirty(k) = 0
   if k is train_row:
       data, changed = train(data in, owner)
       dirty |= changed; done |= owner; state = TRAINED
       if no dirty flag: free k
   elif k is ret:       state = HELD, data = macro data
   elif k is taken over by t: state = HELD, owner = t
   elif k was written and state == TRAINED: free k
   pending(t) = 0 for the t that read, shared or took over

A new READING row starts clean. A bank returns its
segment bits on lane ``X`` at the edge of each training in ``X``. An arriving
command with enable 1 makes its tag pending, with enable 0 it is done at
once. ``done`` bits are driven on ``train_done`` in the next cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Prediction read and update write of one row
     - The prediction takes the row from the write-back buffer, as it
       stands after the edge. The write takes the macro when the row is the
       lowest trained dirty row, else it waits.
   * - Prediction read and training of one row in a buffer row
     - A dirty row gives the prediction its trained counters. A clean row
       (held, or returning from a read) gives the macro's counters from
       before the training.
   * - Prediction read and update read of one row
     - One read serves both.
   * - Two updates of one row
     - They act in arrival order. The later one takes the earlier one's
       trained row over, and one write carries both.
   * - Updates of different rows in one interleave
     - The oldest one that can act goes first, so a later update can be read
       before an earlier one.
   * - E and O of one table, or two tables
     - Independent, so one update can finish in one unit long before another.
   * - Configuration packet and updates in flight
     - The packet waits at the head until every earlier update has trained
       in every unit and every write-back buffer is empty, and no later
       update is sent until it has left.
   * - Redirect and pending reads or writes
     - The reads after the redirect are prediction reads. Update accesses
       are not affected.
   * - Reset edge
     - No transfer on any port. The whole state is reset.
   * - Transfers at edges *p* and *p+1* of section Reset and clear walk,
       after ``rst_n`` falls and before the first reset edge
     - Taken as at any other edge, then discarded by the reset edges.
   * - Clear walk and fetches
     - Blocks are taken and predicted with no taken slot. ``update_ready``
       is 0.
   * - Same update seen again
     - Each update is trained once, with the segment bits returned at update
       time.

Partition ports
---------------

The top drives the partitions from its own registers and from the pins, and
the partitions register what they need. The two paths that complete in one
cycle across a partition edge are the late select (bank row-buffer registers
to the fusion prediction registers and the top's ``H``) and the index (top
registers to the bank macros' address pins).

.. list-table:: ``seg_bank``
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Reset from the top's pin register for this partition, one edge after
       the pin. The partition registers it once more and resets its logic
       from that register.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Two scan chains
   * - ``fetch_valid``
     - in
     - 1
     - The top takes a block at this edge
   * - ``fetch_parity``
     - in
     - 1
     - Its row-buffer entry
   * - ``fetch_addr5``
     - in
     - 1
     - Its ``A[5]``
   * - ``lookup_read``
     - in
     - 1
     - Prediction read this cycle
   * - ``lookup_entry``
     - in
     - 1
     - Row-buffer entry it fills
   * - ``lookup_index``
     - in
     - 9
     - Its ``bank_index``
   * - ``lookup_hist``
     - in
     - 1
     - ``h2`` of the block whose entry fills in this cycle, which is
       ``H[0]``, or ``H[1]`` in the fill of the first read after a redirect
   * - ``lookup_select``
     - out
     - 32
     - Bit ``4s + 2t + h1`` (slot ``s``, ``t`` 1 for T, both values of
       ``h1``) of the block taken at the last edge, loaded at that edge
   * - ``lookup_valid``
     - out
     - 1
     - The entry being selected is valid
   * - ``train_valid``, ``train_tag``
     - in
     - 1, 3
     - Update command
   * - ``train_index``, ``train_select``
     - in
     - 9, 3
     - ``bank_index`` and ``{h1, h2, A[5]}``
   * - ``train_branch``, ``train_taken``, ``train_choice``
     - in
     - 8, 8, 8
     - Branch and taken masks, ``choice_dir``
   * - ``train_enable``
     - in
     - 1
     - Training and segment enabled
   * - ``train_flush``
     - in
     - 1
     - Start a walk at this edge
   * - ``train_seg_valid``, ``train_seg_tag``, ``train_seg_bits``
     - out
     - 2, 6, 16
     - Tag and segment bits of a training, lane 0 for E and lane 1 for O,
       driven in the training cycle, registered in fusion
   * - ``train_done``
     - out
     - 8
     - Tags done, one cycle a report
   * - ``train_idle``
     - out
     - 1
     - No write-back buffer row in use

.. list-table:: ``fusion``
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 2, 2
     - As in ``seg_bank``
   * - ``fetch_valid``, ``fetch_parity``
     - in
     - 1, 1
     - As in ``seg_bank``
   * - ``fetch_addr``
     - in
     - 5
     - ``A[6:2]`` of the block
   * - ``fetch_redirect``
     - in
     - 1
     - A redirect is taken at this edge
   * - ``lookup_read``, ``lookup_entry``
     - in
     - 1, 1
     - As in ``seg_bank``
   * - ``lookup_a2``, ``lookup_set``, ``lookup_fold``
     - in
     - 9, 5, 7
     - ``a2``, ``set`` and ``afold7`` of the block two earlier
   * - ``lookup_hist``
     - in
     - 1
     - ``h1`` for the block being predicted (``H[0]``)
   * - ``lookup_enable``, ``lookup_segment``
     - in
     - 1, 4
     - Predictor and segment enables
   * - ``lookup_select0`` to ``lookup_select3``
     - in
     - 32 each
     - From the banks
   * - ``lookup_valid``
     - in
     - 4
     - From the banks
   * - ``lookup_taken``
     - out
     - 1
     - The history bit of the block being predicted
   * - ``lookup_pred_valid``, ``lookup_pred_taken``, ``lookup_pred_slot``, ``lookup_pred_snapshot``
     - out
     - 1, 8, 3, 32
     - Prediction registers, driven to the ``pred_*`` pins
   * - ``train_valid``, ``train_tag``
     - in
     - 1, 3
     - Update command
   * - ``train_a2``, ``train_findex``, ``train_select``
     - in
     - 9, 7, 2
     - Choice row, fusion row, ``A[6:5]``
   * - ``train_branch``, ``train_taken``, ``train_choice``, ``train_pred``
     - in
     - 8 each
     - Masks, ``choice_dir``, ``pred_dir``
   * - ``train_set``
     - in
     - 5
     - Per-set history to shift
   * - ``train_enable``, ``train_segment``
     - in
     - 1, 4
     - Training enable, and the banks' enables in the command
   * - ``train_flush``
     - in
     - 1
     - Start a walk at this edge
   * - ``train_seg_valid0`` to ``3``, ``train_seg_tag0`` to ``3``, ``train_seg_bits0`` to ``3``
     - in
     - 2, 6, 16 each
     - Lanes of the banks, driven in the training cycle, registered in
       fusion
   * - ``train_done``
     - out
     - 8
     - Tags done; an update is done in fusion when choice and fusion are done
   * - ``train_idle``
     - out
     - 1
     - No write-back buffer row in use in choice or fusion
