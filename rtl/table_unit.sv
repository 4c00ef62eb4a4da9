// Update engine of one table unit, with an E and an O interleave and their write-back buffers.
module table_unit #(
  parameter int INDEX_BITS = 9,
  parameter int DATA_BITS  = 256,
  parameter int TABLES     = 2,
  parameter int ROWS       = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic walk,
  input  logic cmd_valid,
  input  logic [2:0] cmd_tag,
  input  logic [INDEX_BITS-1:0] cmd_index,
  input  logic cmd_enable,
  input  logic [7:0] can_train,
  input  logic pred_read,
  input  logic [INDEX_BITS-1:0] pred_index,
  output logic pred_performed,
  output logic pred_wrote,
  output logic [DATA_BITS-1:0] pred_wdata,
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
  output logic idle                            // no buffer row in use after this edge
);

  localparam int ADDR_BITS = INDEX_BITS - 1;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    READING = 2'd1,
    HELD    = 2'd2,
    TRAINED = 2'd3
  } row_state_t;

  function automatic logic [ROWS-1:0] lowest(input logic [ROWS-1:0] rows);
    return rows & (~rows + ROWS'(1));
  endfunction

  // Tags from arrive upward are older than the tags below it, so the
  // oldest is the lowest set tag in the upper part, or else the lowest.
  function automatic logic [7:0] oldest(input logic [7:0] tags, input logic [7:0] upper);
    logic [7:0] first;
    first = |(tags & upper) ? tags & upper : tags;
    return first & (~first + 8'd1);
  endfunction

  // tags older than a one-hot tag
  function automatic logic [7:0] older_than(input logic [7:0] tag_hot, input logic [7:0] upper);
    logic [7:0] below;
    below = tag_hot - 8'd1;
    return |(tag_hot & upper) ? upper & below : upper | below;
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
  logic [7:0] upper;
  logic [7:0] pending;
  logic [INDEX_BITS-1:0] tag_index [8];
  logic [1:0][7:0] lane_took;
  logic [1:0][7:0] lane_done;
  logic [7:0] arrived;
  logic [7:0] disabled;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= '0;
      pending <= '0;
    end else begin
      if (cmd_valid) begin
        arrive <= arrive + 3'd1;
      end
      pending <= (pending & ~lane_took[0] & ~lane_took[1]) | arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      tag_index[cmd_tag] <= cmd_index;
    end
  end

  assign upper = 8'hff << arrive;
  assign done = lane_done[0] | lane_done[1] | disabled;

  // PREDICTION ROW
  logic [ADDR_BITS-1:0] pred_addr;
  logic [7:0] tag_at_pred;                     // the tag's row is the prediction's

  assign pred_addr = pred_index[INDEX_BITS-1:1];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tag_at_pred[t] = tag_index[t][INDEX_BITS-1:1] == pred_addr;
    end
  end

  // INTERLEAVES
  logic [1:0] lane_performed;
  logic [1:0] lane_wrote;
  logic [1:0] lane_idle;

  for (genvar x = 0; x < 2; x++) begin : lane

    row_state_t state [ROWS];
    row_state_t state_next [ROWS];
    logic [ROWS-1:0][ADDR_BITS-1:0] row_addr;
    logic [ROWS-1:0][TABLES-1:0] dirty;
    logic [ROWS-1:0][2:0] owner;
    logic [ROWS-1:0][DATA_BITS-1:0] data;
    logic [4:0] wait_count;

    // row status
    logic [ROWS-1:0] free;
    logic [ROWS-1:0] reading;
    logic [ROWS-1:0] held;
    logic [ROWS-1:0] trained;
    logic [ROWS-1:0] ready;
    logic [ROWS-1:0] writable;
    logic [ROWS-1:0] pred_hit;

    always_comb begin
      for (int k = 0; k < ROWS; k++) begin
        free[k] = state[k] == FREE;
        reading[k] = state[k] == READING;
        held[k] = state[k] == HELD;
        trained[k] = state[k] == TRAINED;
        ready[k] = can_train[owner[k]];
        writable[k] = trained[k] && |dirty[k];
        pred_hit[k] = !free[k] && row_addr[k] == pred_addr;
      end
    end

    // training source
    logic returning;
    logic [ROWS-1:0] train_hot;
    logic row_trains;
    logic fwd_ok;

    assign returning = |reading;
    assign train_hot = returning ? reading & ready : lowest(held & ready);
    assign row_trains = !walk && |train_hot;
    assign fwd_ok = !row_trains;

    // pending updates of this interleave
    logic [ROWS-1:0] holds [8];                // buffer rows holding the tag's row
    logic [7:0] forwardable;
    logic [7:0] readable;

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < ROWS; k++) begin
          holds[t][k] = !free[k] && row_addr[k] == tag_index[t][INDEX_BITS-1:1];
        end
        forwardable[t] = pending[t] && tag_index[t][0] == 1'(x) && |(holds[t] & trained);
        readable[t] = pending[t] && tag_index[t][0] == 1'(x) && !(|holds[t]) && |free;
      end
    end

    // prediction access and starvation bound
    logic pred;
    logic waiting;
    logic displace;
    logic performed;
    logic [ROWS-1:0] pw;

    assign pred = pred_read && pred_index[0] == 1'(x);
    assign waiting = pred && (|(readable & ~tag_at_pred) || |(writable & ~pred_hit));
    assign displace = waiting && wait_count == 5'd16;
    assign performed = pred && !displace;

    always_comb begin
      for (int k = 0; k < ROWS; k++) begin
        pw[k] = pred_hit[k] && |dirty[k];
      end
    end

    // update action
    logic [7:0] fwd_hot;
    logic [7:0] fwd_older;
    logic [7:0] read_hot;
    logic [7:0] share;
    logic [7:0] share_hot;
    logic [7:0] reader_hot;
    logic [ROWS-1:0] fwd_row;
    logic take_idle;
    logic take_over;
    logic reads;
    logic serve_update;
    logic [ROWS-1:0] update_write;
    logic [ROWS-1:0] write_hot;

    assign fwd_hot = oldest(forwardable & {8{fwd_ok}}, upper);
    assign fwd_older = older_than(fwd_hot, upper);
    assign read_hot = oldest(readable, upper);
    assign share = readable & tag_at_pred;
    assign share_hot = oldest(share, upper);

    always_comb begin
      fwd_row = '0;
      for (int t = 0; t < 8; t++) begin
        if (fwd_hot[t]) begin
          fwd_row = fwd_row | (holds[t] & trained);
        end
      end
    end

    assign take_idle = |fwd_hot && !(|(fwd_older & readable));
    assign take_over = !walk && (pred ? performed && |fwd_hot && !(|(fwd_older & share)) : take_idle);
    assign reader_hot = performed ? share_hot : read_hot;
    assign reads = !walk && !take_over && |reader_hot;

    // With the wait counter at 16 the macro takes the update side's row
    // (oldest readable, else lowest writable) whether or not the prediction is
    // displaced. A prediction that is not displaced then has exactly that row,
    // so the address compare stays off the index path to the macro.
    assign serve_update = !pred || (wait_count == 5'd16 && (|readable || |writable));
    assign update_write = lowest(writable);

    always_comb begin
      if (!serve_update) begin
        write_hot = pw;
      end else if (walk || |readable || (!pred && take_idle)) begin
        write_hot = '0;
      end else begin
        write_hot = update_write;
      end
    end

    assign lane_took[x] = (take_over ? fwd_hot : 8'd0) | (reads ? reader_hot : 8'd0);

    // macro
    logic [ADDR_BITS-1:0] read_addr;
    logic [ADDR_BITS-1:0] write_addr;

    always_comb begin
      read_addr = '0;
      for (int t = 0; t < 8; t++) begin
        if (read_hot[t]) begin
          read_addr = read_addr | tag_index[t][INDEX_BITS-1:1];
        end
      end
      write_addr = '0;
      mem_write[x] = '0;
      mem_wdata[x] = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (update_write[k]) begin
          write_addr = write_addr | row_addr[k];
        end
        if (write_hot[k]) begin
          mem_write[x] = mem_write[x] | dirty[k];
          mem_wdata[x] = mem_wdata[x] | data[k];
        end
      end
    end

    assign mem_enable[x] = pred || (!walk && !take_idle && (|readable || |writable));
    assign mem_addr[x] = !serve_update ? pred_addr : |readable ? read_addr : write_addr;

    // training lane
    logic [2:0] row_owner;
    logic [DATA_BITS-1:0] row_data;

    always_comb begin
      row_owner = '0;
      row_data = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (train_hot[k]) begin
          row_owner = row_owner | owner[k];
          row_data = row_data | data[k];
        end
      end
    end

    assign train_fire[x] = row_trains;
    assign train_tag[x] = row_owner;
    assign train_data[x] = returning ? mem_rdata[x] : row_data;
    assign lane_done[x] = train_fire[x] ? 8'd1 << train_tag[x] : 8'd0;

    // prediction result
    assign lane_performed[x] = performed;
    assign lane_wrote[x] = performed && |pw;

    // BUFFER ROWS
    logic [ROWS-1:0] alloc_hot;
    logic [ROWS-1:0] row_free_next;

    assign alloc_hot = reads ? lowest(free) : '0;

    for (genvar k = 0; k < ROWS; k++) begin : row

      logic taken;
      logic trains;
      logic [TABLES-1:0] dirty_next;
      logic load;
      logic gated_clk;
      logic [DATA_BITS-1:0] row_bits;

      assign taken = take_over && fwd_row[k];
      assign trains = row_trains && train_hot[k];
      assign dirty_next = (write_hot[k] ? '0 : dirty[k]) | (trains ? train_changed[x] : '0);
      assign load = trains || reading[k];

      // A prediction write and a take-over can meet on one row, which then
      // becomes held and clean.
      always_comb begin
        if (alloc_hot[k]) begin
          state_next[k] = READING;
        end else if (trains && dirty_next == '0) begin
          state_next[k] = FREE;
        end else if (trains) begin
          state_next[k] = TRAINED;
        end else if (reading[k] || taken) begin
          state_next[k] = HELD;
        end else if (write_hot[k] && trained[k]) begin
          state_next[k] = FREE;
        end else begin
          state_next[k] = state[k];
        end
      end

      assign row_free_next[k] = state_next[k] == FREE;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state[k] <= FREE;
          row_addr[k] <= '0;
          dirty[k] <= '0;
          owner[k] <= '0;
        end else begin
          state[k] <= state_next[k];
          dirty[k] <= dirty_next;
          // A shared read has the prediction's address, so a new row can
          // take its address from the macro port in every case.
          if (alloc_hot[k]) begin
            row_addr[k] <= mem_addr[x];
            owner[k] <= encode(reader_hot);
          end
          if (taken) begin
            owner[k] <= encode(fwd_hot);
          end
        end
      end

      // row data
      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        row_bits <= trains ? train_result[x] : mem_rdata[x];
      end

      assign data[k] = row_bits;

    end

    assign lane_idle[x] = &row_free_next;

    // wait counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count <= '0;
      end else if (waiting && !displace) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= '0;
      end
    end

  end

  // PREDICTION RESULT
  // A prediction write drives the written row on mem_wdata of its interleave.
  assign pred_performed = |lane_performed;
  assign pred_wrote = |lane_wrote;
  assign pred_wdata = mem_wdata[pred_index[0]];

  assign idle = &lane_idle;

endmodule
