// Update engine of one table unit, with an E and an O interleave and their write-back buffers.
module table_unit #(
  parameter int INDEX_BITS = 9,
  parameter int DATA_BITS  = 256,
  parameter int TABLES     = 2,
  parameter int ROWS       = 4,
  parameter int PROBES     = 1,
  parameter logic [PROBES-1:0][$clog2(DATA_BITS)-1:0] PROBE_BASE = '0  // row bit of each probe before the tag's offset
) (
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                        // the flow ties the ICGs to the partition's scan_en
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic walk,
  input  logic cmd_valid,
  input  logic [2:0] cmd_tag,
  input  logic [INDEX_BITS-1:0] cmd_index,
  input  logic cmd_enable,
  input  logic [7:0] can_train,
  input  logic pred_read,
  input  logic [INDEX_BITS-1:0] pred_index,
  output logic pred_performed,
  output logic pred_buffered,                  // the prediction's row is dirty in a buffer row
  output logic [DATA_BITS-1:0] pred_row,       // that row in the fill cycle
  output logic [1:0] mem_enable,
  output logic [1:0][TABLES-1:0] mem_write,
  output logic [1:0][INDEX_BITS-2:0] mem_addr,
  output logic [1:0][DATA_BITS-1:0] mem_wdata,
  input  logic [1:0][DATA_BITS-1:0] mem_rdata,
  output logic [1:0] train_fire,
  output logic [1:0][2:0] train_tag,
  output logic [1:0][DATA_BITS-1:0] train_data,
  input  logic [1:0][DATA_BITS-1:0] train_result,
  input  logic [1:0][TABLES-1:0] train_changed,
  output logic [7:0] done,
  output logic idle,                           // no buffer row in use in this cycle
  input  logic [7:0][PROBES-1:0][$clog2(DATA_BITS):0] tag_probe = '0,  // per tag, enable and bit offset of each probe
  output logic [1:0][PROBES-1:0] train_probe   // probed bits of the row before training
);

  localparam int ADDR_BITS = INDEX_BITS - 1;
  localparam int BIT_BITS = $clog2(DATA_BITS);

  function automatic logic [ROWS-1:0] lowest(input logic [ROWS-1:0] rows);
    return rows & (~rows + ROWS'(1));
  endfunction

  function automatic logic [7:0] oldest(input logic [7:0] tags, input logic [7:0][7:0] older);
    logic [7:0] first;
    for (int t = 0; t < 8; t++) begin
      first[t] = tags[t] && !(|(tags & older[t]));
    end
    return first;
  endfunction

  function automatic logic [PROBES-1:0] probe(input logic [DATA_BITS-1:0] row,
                                               input logic [PROBES-1:0][BIT_BITS:0] probes);
    logic [PROBES-1:0] bits;
    for (int p = 0; p < PROBES; p++) begin
      bits[p] = probes[p][BIT_BITS] && row[PROBE_BASE[p] ^ probes[p][BIT_BITS-1:0]];
    end
    return bits;
  endfunction

  // Tags from first upward arrived before the tags below it.
  function automatic logic [7:0][7:0] age_order(input logic [2:0] first);
    logic [7:0] upper;
    logic [7:0][7:0] order;
    upper = 8'hff << first;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          order[i][j] = upper[j] || !upper[i];
        end else if (j > i) begin
          order[i][j] = upper[j] && !upper[i];
        end else begin
          order[i][j] = 1'b0;
        end
      end
    end
    return order;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] tag_hot);
    logic [2:0] tag;
    tag = '0;
    for (int t = 0; t < 8; t++) begin
      if (tag_hot[t]) begin
        tag = tag | 3'(t);
      end
    end
    return tag;
  endfunction

  // COMMAND STATE
  logic [2:0] arrive;                          // tag of the next command
  logic [7:0][7:0] older;                      // [i][j] set when tag j arrived before tag i
  logic [1:0][7:0] pending;                    // by interleave of the tag's index
  logic [INDEX_BITS-1:0] tag_index [8];
  logic [7:0][7:0] same;                       // [i][j] set when tags i and j name one macro row
  logic [7:0] cmd_same;
  logic [7:0] arrived;
  logic [7:0] disabled;
  logic [1:0][7:0] lane_took;
  logic [1:0][7:0] lane_done;

  always_comb begin
    arrived = '0;
    disabled = '0;
    if (cmd_valid && cmd_enable) begin
      arrived[cmd_tag] = 1'b1;
    end
    if (cmd_valid && !cmd_enable) begin
      disabled[cmd_tag] = 1'b1;
    end
  end

  // The next values of the registers with a reset are kept as nets here and
  // below, so that the reset meets only their last gate.
  (* keep *) logic [1:0][7:0] pending_next;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      pending_next[x] = (pending[x] & ~lane_took[x]) | (cmd_index[0] == 1'(x) ? arrived : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= '0;
      pending <= '0;
    end else begin
      if (cmd_valid) begin
        arrive <= arrive + 3'd1;
      end
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      tag_index[cmd_tag] <= cmd_index;
    end
  end

  assign done = lane_done[0] | lane_done[1] | disabled;

  // AGE ORDER
  // The order is loaded with the tag that follows each command, so the
  // arbitration starts from flops.
  localparam logic [7:0][7:0] FIRST_ORDER = age_order(3'd0);
  (* keep *) logic [7:0][7:0] older_next;

  assign older_next = cmd_valid ? age_order(arrive + 3'd1) : older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= FIRST_ORDER;
    end else begin
      older <= older_next;
    end
  end

  // ROW MATCHES BETWEEN TAGS
  // Only the macro address is compared. Interleaves are kept apart by
  // pending, and a tag that is not pending ignores its matches.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      cmd_same[t] = cmd_index[INDEX_BITS-1:1] == tag_index[t][INDEX_BITS-1:1];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : tag_pair
    assign same[i][i] = 1'b1;

    for (genvar j = i + 1; j < 8; j++) begin : with_tag
      logic shared;

      always_ff @(posedge clk) begin
        if (cmd_valid && cmd_tag == 3'(i)) begin
          shared <= cmd_same[j];
        end else if (cmd_valid && cmd_tag == 3'(j)) begin
          shared <= cmd_same[i];
        end
      end

      assign same[i][j] = shared;
      assign same[j][i] = shared;
    end
  end

  // PREDICTION ROW
  // pred_index arrives late, so its compares feed only the last gates of
  // each cone below.
  logic [ADDR_BITS-1:0] pred_addr;
  logic [7:0] tag_at_pred;
  logic cmd_at_pred;

  assign pred_addr = pred_index[INDEX_BITS-1:1];
  assign cmd_at_pred = cmd_index[INDEX_BITS-1:1] == pred_addr;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tag_at_pred[t] = tag_index[t][INDEX_BITS-1:1] == pred_addr;
    end
  end

  // INTERLEAVES
  logic [1:0] lane_performed;
  logic [1:0] lane_buffered;
  logic [1:0] lane_idle;
  logic [1:0][DATA_BITS-1:0] lane_row;

  // Each interleave is split into terms of its state, ready early in the
  // cycle, and the decisions that take the prediction index. The state terms
  // are kept as nets, so that synthesis maps the late cone on its own and puts
  // the index compares near its end.
  for (genvar x = 0; x < 2; x++) begin : lane

    logic [ROWS-1:0] reading;                  // one-hot row state, free when none is set
    logic [ROWS-1:0] held;
    logic [ROWS-1:0] trained;
    logic [ROWS-1:0][TABLES-1:0] dirty;
    logic [ROWS-1:0][2:0] owner;
    logic [ROWS-1:0][ADDR_BITS-1:0] row_addr;
    logic [7:0][ROWS-1:0] match;               // the tag's row is the buffer row's
    logic [ROWS-1:0][DATA_BITS-1:0] data;
    logic [ROWS-1:0][PROBES-1:0] report;       // probed bits of a held row for its owner
    logic [4:0] wait_count;

    // row status
    logic [ROWS-1:0] free;
    logic [ROWS-1:0] ready;
    logic [ROWS-1:0] writable;
    (* keep *) logic [ROWS-1:0] first_free;
    (* keep *) logic [ROWS-1:0] first_writable;
    (* keep *) logic [ROWS-1:0] busy_dirty;    // in use with a dirty table

    always_comb begin
      for (int k = 0; k < ROWS; k++) begin
        free[k] = !(reading[k] || held[k] || trained[k]);
        ready[k] = can_train[owner[k]];
        writable[k] = trained[k] && |dirty[k];
        busy_dirty[k] = !free[k] && |dirty[k];
      end
    end

    assign first_free = lowest(free);
    assign first_writable = lowest(writable);

    // training source
    logic returning;
    logic return_data;
    logic [ROWS-1:0] held_hot;
    logic [ROWS-1:0] train_hot;
    logic row_trains;
    logic fwd_ok;

    assign returning = |reading;
    assign held_hot = lowest(held & ready);
    assign train_hot = returning ? reading & ready : held_hot;
    assign row_trains = !walk && |train_hot;
    assign fwd_ok = !row_trains;

    // pending updates of this interleave
    logic [7:0] forwardable;
    logic [7:0] readable;
    logic [7:0] first_of_row;                  // no older pending update of the same row

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        forwardable[t] = pending[x][t] && |(match[t] & trained);
        readable[t] = pending[x][t] && !(|(match[t] & ~free)) && |free;
        first_of_row[t] = !(|(pending[x] & same[t] & older[t]));
      end
    end

    // update choice from state alone
    logic [7:0] oldest_any;
    (* keep *) logic [7:0] oldest_read;
    (* keep *) logic [7:0] oldest_fwd;
    logic [7:0] before_fwd;                    // arrived before oldest_fwd
    (* keep *) logic [ROWS-1:0] fwd_row;
    logic [ADDR_BITS-1:0] read_addr;
    logic [ADDR_BITS-1:0] write_addr;
    (* keep *) logic [ADDR_BITS-1:0] update_addr;
    (* keep *) logic [7:0] read_same;          // tags of the oldest readable row

    assign oldest_any = oldest(forwardable | readable, older);
    assign oldest_read = oldest(readable, older);
    assign oldest_fwd = oldest(forwardable, older);

    always_comb begin
      before_fwd = '0;
      fwd_row = '0;
      read_addr = '0;
      for (int t = 0; t < 8; t++) begin
        if (oldest_fwd[t]) begin
          before_fwd = before_fwd | older[t];
          fwd_row = fwd_row | (match[t] & trained);
        end
        if (oldest_read[t]) begin
          read_addr = read_addr | tag_index[t][INDEX_BITS-1:1];
        end
      end
      write_addr = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (first_writable[k]) begin
          write_addr = write_addr | row_addr[k];
        end
      end
    end

    assign update_addr = |readable ? read_addr : write_addr;

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        read_same[t] = |(same[t] & oldest_read);
      end
    end

    // update action without a prediction
    (* keep *) logic [ROWS-1:0] blocked_write; // no forward, as in a displacement
    (* keep *) logic idle_take;
    (* keep *) logic idle_read;
    (* keep *) logic [7:0] idle_took;
    (* keep *) logic [ROWS-1:0] idle_write;

    assign blocked_write = |readable ? '0 : first_writable;

    always_comb begin
      if (walk) begin
        idle_take = 1'b0;
        idle_read = 1'b0;
        idle_took = '0;
        idle_write = '0;
      end else if (fwd_ok) begin
        idle_take = |(oldest_any & forwardable);
        idle_read = |(oldest_any & readable);
        idle_took = oldest_any;
        idle_write = |(forwardable | readable) ? '0 : first_writable;
      end else begin
        idle_take = 1'b0;
        idle_read = |readable;
        idle_took = oldest_read;
        idle_write = blocked_write;
      end
    end

    // prediction access and starvation bound
    logic pred;
    (* keep *) logic full;
    logic regular;
    logic [ROWS-1:0] row_at_pred;
    logic [ROWS-1:0] hit;
    logic [ROWS-1:0] pw;
    logic waiting;
    logic displace;
    logic performed;
    logic serve_update;

    assign pred = pred_read && pred_index[0] == 1'(x);
    assign full = wait_count == 5'd16;
    assign regular = pred && !full;

    always_comb begin
      for (int k = 0; k < ROWS; k++) begin
        row_at_pred[k] = row_addr[k] == pred_addr;
        hit[k] = row_at_pred[k] && busy_dirty[k];
        pw[k] = row_at_pred[k] && first_writable[k];
      end
    end

    // An update waits unless every readable update and every writable row
    // has the prediction's row. That can only hold with one readable row and
    // one writable row at most, so the compares of the oldest readable tag
    // and the first writable row decide it.
    logic [7:0] read_row_tags;
    logic one_read_row;
    logic one_write_row;
    (* keep *) logic [7:0] read_alone;         // the oldest readable tag, when its row is the only one
    (* keep *) logic [ROWS-1:0] write_alone;   // the first writable row, when it is the only one
    (* keep *) logic any_readable;
    (* keep *) logic any_writable;
    (* keep *) logic update_full;              // at 16 with an update access to make
    logic read_at_pred;
    logic write_at_pred;

    always_comb begin
      read_row_tags = '0;
      for (int t = 0; t < 8; t++) begin
        if (oldest_read[t]) begin
          read_row_tags = read_row_tags | same[t];
        end
      end
    end

    assign one_read_row = !(|(readable & ~read_row_tags));
    assign one_write_row = writable == first_writable;
    assign read_alone = one_read_row ? oldest_read : 8'd0;
    assign write_alone = one_write_row ? first_writable : '0;
    assign any_readable = |readable;
    assign any_writable = |writable;
    assign update_full = full && (any_readable || any_writable);
    assign read_at_pred = |(read_alone & tag_at_pred);
    assign write_at_pred = |(write_alone & row_at_pred);
    assign waiting = (any_readable && !read_at_pred) || (any_writable && !write_at_pred);
    assign displace = pred && full && waiting;
    assign performed = pred && !displace;

    // With the counter at 16 and an update waiting, the macro takes the update
    // side's row whether or not the prediction is displaced. A prediction that
    // is not displaced then has exactly that row, so the address and data
    // selects come from state alone.
    assign serve_update = !pred || update_full;

    // update action
    // Below 16 a prediction decides by its row. At 16 a prediction that is not
    // displaced has the row of every readable update, so the choice made
    // without a prediction holds, and only its write differs.
    (* keep *) logic [7:0] share_ok;
    (* keep *) logic [7:0] fwd_blocker;        // readable tags older than the oldest forward
    (* keep *) logic fwd_first;
    logic [7:0] share;
    logic pred_take;
    logic take;
    logic reads;
    logic [7:0] reader;
    logic [ROWS-1:0] write_hot;

    assign fwd_first = fwd_ok && |oldest_fwd;
    assign fwd_blocker = readable & before_fwd;
    assign share_ok = readable & first_of_row & (fwd_first ? before_fwd : 8'hff);
    assign share = share_ok & tag_at_pred;
    assign pred_take = fwd_first && !(|(fwd_blocker & tag_at_pred));

    always_comb begin
      if (regular) begin
        take = pred_take;
        reads = |share;
        reader = share;
        lane_took[x] = (pred_take ? oldest_fwd : 8'd0) | share;
      end else if (displace) begin
        take = 1'b0;
        reads = any_readable;
        reader = oldest_read;
        lane_took[x] = oldest_read;
      end else begin
        take = idle_take;
        reads = idle_read;
        reader = oldest_read;
        lane_took[x] = idle_took;
      end
    end

    always_comb begin
      if (!pred) begin
        write_hot = idle_write;
      end else if (displace) begin
        write_hot = blocked_write;
      end else begin
        write_hot = pw;
      end
    end

    // macro
    // Every write is of the first writable row, so the write data come from
    // buffer state alone and the prediction index reaches only the enables
    // and the address.
    (* keep *) logic [TABLES-1:0] idle_dirty;
    (* keep *) logic [TABLES-1:0] blocked_dirty;
    logic [TABLES-1:0] pred_dirty;

    always_comb begin
      idle_dirty = '0;
      blocked_dirty = '0;
      pred_dirty = '0;
      mem_wdata[x] = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (idle_write[k]) begin
          idle_dirty = idle_dirty | dirty[k];
        end
        if (blocked_write[k]) begin
          blocked_dirty = blocked_dirty | dirty[k];
        end
        if (pw[k]) begin
          pred_dirty = pred_dirty | dirty[k];
        end
        if (first_writable[k]) begin
          mem_wdata[x] = mem_wdata[x] | data[k];
        end
      end
    end

    assign mem_write[x] = !pred ? idle_dirty : displace ? blocked_dirty : pred_dirty;
    assign mem_enable[x] = pred || idle_read || |idle_write;
    assign mem_addr[x] = !serve_update ? pred_addr : update_addr;

    // training lane
    // The training row and the row that a take-over would take have their
    // own selects, so that the arbitration stays off the trainer's input.
    logic [2:0] row_owner;
    logic [DATA_BITS-1:0] row_data;
    logic [DATA_BITS-1:0] fwd_data;

    always_comb begin
      row_owner = '0;
      row_data = '0;
      fwd_data = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (train_hot[k]) begin
          row_owner = row_owner | owner[k];
          row_data = row_data | data[k];
        end
        if (fwd_row[k]) begin
          fwd_data = fwd_data | data[k];
        end
      end
    end

    // A copy of the return state in a flop of its own drives the wide data
    // select, which keeps that fan-out off the training pick and the lanes.
    (* keep *) logic return_next;

    assign return_next = reads;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_data <= 1'b0;
      end else begin
        return_data <= return_next;
      end
    end

    assign train_fire[x] = row_trains;
    assign train_tag[x] = row_owner;
    assign train_data[x] = return_data ? mem_rdata[x] : row_data;
    assign lane_done[x] = train_fire[x] ? 8'd1 << train_tag[x] : 8'd0;

    // prediction result
    // A prediction that meets a dirty buffer row takes that row in the fill
    // cycle, as it stands after the prediction's edge.
    logic [ROWS-1:0] fill_hit;

    always_ff @(posedge clk) begin
      fill_hit <= pred ? hit : '0;
    end

    always_comb begin
      lane_row[x] = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (fill_hit[k]) begin
          lane_row[x] = lane_row[x] | data[k];
        end
      end
    end

    assign lane_performed[x] = performed;
    assign lane_buffered[x] = performed && |hit;
    assign lane_idle[x] = &free;

    // BUFFER ROWS
    // A new row is always the first free one. Its address, owner and
    // matches load in every cycle and are ignored while it stays free, which
    // keeps the late allocation decision off their enables.
    logic [ADDR_BITS-1:0] new_addr;
    logic [2:0] new_owner;
    logic [2:0] fwd_owner;
    logic [7:0] new_match;
    logic cmd_at_new;

    assign new_addr = mem_addr[x];
    assign new_owner = encode(reader);
    assign fwd_owner = encode(oldest_fwd);

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        new_match[t] = regular ? tag_at_pred[t] : read_same[t];
      end
    end

    assign cmd_at_new = regular ? cmd_at_pred : |(cmd_same & oldest_read);

    // probe reports
    // A held row keeps the report probed for its owner, so in the training
    // cycle only a return probes. The reader is registered at its read and
    // picks its probes in the return cycle, which holds the same tag fields
    // because a tag is not reused before it has trained. One-hot picks keep
    // offset bits that every tag holds at zero constant.
    logic [7:0] return_reader;
    logic [PROBES-1:0][BIT_BITS:0] fwd_probe;
    logic [PROBES-1:0][BIT_BITS:0] return_probe;
    logic [PROBES-1:0] return_report;
    logic [PROBES-1:0] fwd_report;
    logic [PROBES-1:0] held_report;

    always_ff @(posedge clk) begin
      return_reader <= reader;
    end

    always_comb begin
      return_probe = '0;
      fwd_probe = '0;
      for (int t = 0; t < 8; t++) begin
        if (return_reader[t]) begin
          return_probe = return_probe | tag_probe[t];
        end
        if (oldest_fwd[t]) begin
          fwd_probe = fwd_probe | tag_probe[t];
        end
      end
    end

    // Without a return its probes are off, so the two reports are ORed.
    logic [PROBES-1:0][BIT_BITS:0] live_probe;

    always_comb begin
      live_probe = return_probe;
      for (int p = 0; p < PROBES; p++) begin
        live_probe[p][BIT_BITS] = return_probe[p][BIT_BITS] && returning;
      end
    end

    assign return_report = probe(mem_rdata[x], live_probe);
    assign fwd_report = probe(fwd_data, fwd_probe);

    always_comb begin
      held_report = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (held_hot[k] && !returning) begin
          held_report = held_report | report[k];
        end
      end
    end

    assign train_probe[x] = return_report | held_report;

    for (genvar k = 0; k < ROWS; k++) begin : row

      (* keep *) logic alloc;
      logic taken;
      logic trains;
      (* keep *) logic [TABLES-1:0] dirty_next;
      (* keep *) logic held_next;
      (* keep *) logic trained_next;
      logic cmd_at_row;
      logic load;
      logic [DATA_BITS-1:0] row_bits;

      assign alloc = reads && first_free[k];
      assign taken = take && fwd_row[k];
      assign trains = !walk && train_hot[k];
      assign dirty_next = (write_hot[k] ? '0 : dirty[k]) | (trains ? train_changed[x] : '0);
      assign held_next = !trains && (held[k] || reading[k] || taken);
      assign trained_next = trains ? |dirty_next : trained[k] && !taken && !write_hot[k];
      assign cmd_at_row = cmd_index[INDEX_BITS-1:1] == row_addr[k];
      assign load = trains || reading[k];

      // A prediction write and a take-over can meet on one row, which then
      // becomes held and clean.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          reading[k] <= 1'b0;
          held[k] <= 1'b0;
          trained[k] <= 1'b0;
          dirty[k] <= '0;
        end else begin
          reading[k] <= alloc;
          held[k] <= held_next;
          trained[k] <= trained_next;
          dirty[k] <= dirty_next;
        end
      end

      // A trained row has no owner, so the take-over tag can load into it
      // whether or not the take-over happens.
      always_ff @(posedge clk) begin
        if (first_free[k]) begin
          row_addr[k] <= new_addr;
          owner[k] <= new_owner;
        end else if (fwd_row[k]) begin
          owner[k] <= fwd_owner;
        end
      end

      always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
          if (cmd_valid && cmd_tag == 3'(t)) begin
            match[t][k] <= first_free[k] ? cmd_at_new : cmd_at_row;
          end else if (first_free[k]) begin
            match[t][k] <= new_match[t];
          end
        end
      end

      // row data
      // A returning row that does not train keeps the read data. A walk
      // starts only with every row free, so it never meets a returning row,
      // and the select comes from state and stays off the training pick.
      logic keeps_read;

      assign keeps_read = reading[k] && !ready[k];

      always_ff @(posedge clk) begin
        if (load) begin
          row_bits <= keeps_read ? mem_rdata[x] : train_result[x];
        end
      end

      assign data[k] = row_bits;

      always_ff @(posedge clk) begin
        if (keeps_read) begin
          report[k] <= return_report;
        end else if (fwd_row[k]) begin
          report[k] <= fwd_report;
        end
      end

    end

    // wait counter
    (* keep *) logic counts;

    assign counts = regular && waiting;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
      end else if (counts) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end
    end

  end

  // PREDICTION RESULT
  assign pred_performed = |lane_performed;
  assign pred_buffered = |lane_buffered;
  assign pred_row = lane_row[0] | lane_row[1];

  assign idle = &lane_idle;

endmodule
