// Update engine of one table unit, with an E and an O interleave and their write-back buffers.
module table_unit #(
  parameter int INDEX_BITS = 9,
  parameter int DATA_BITS  = 256,
  parameter int TABLES     = 2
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
  output logic [7:0] done
);

  localparam int ADDR_BITS = INDEX_BITS - 1;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    READING = 2'd1,
    HELD    = 2'd2,
    TRAINED = 2'd3
  } row_state_t;

  // oldest of a tag set, as a one-hot
  function automatic logic [7:0] oldest(input logic [7:0] tags, input logic [2:0] first);
    logic [15:0] doubled;
    logic [7:0] by_age;
    logic [7:0] pick;
    doubled = {tags, tags} >> first;
    by_age = doubled[7:0];
    pick = by_age & (~by_age + 8'd1);
    doubled = {pick, pick} << first;
    return doubled[15:8];
  endfunction

  // tags older than a one-hot tag
  function automatic logic [7:0] older_than(input logic [7:0] tag_hot, input logic [2:0] first);
    logic [15:0] doubled;
    logic [7:0] by_age;
    logic [7:0] below;
    doubled = {tag_hot, tag_hot} >> first;
    by_age = doubled[7:0];
    below = (by_age - 8'd1) & ~by_age;
    doubled = {below, below} << first;
    return doubled[15:8];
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

  assign done = lane_done[0] | lane_done[1] | disabled;

  // INTERLEAVES
  logic [1:0] lane_performed;
  logic [1:0] lane_wrote;
  logic [1:0][DATA_BITS-1:0] lane_wdata;

  for (genvar x = 0; x < 2; x++) begin : lane

    row_state_t state [2];
    logic [ADDR_BITS-1:0] row_addr [2];
    logic [TABLES-1:0] dirty [2];
    logic [2:0] owner [2];
    logic [7:0] mask [2];
    logic [DATA_BITS-1:0] data [2];
    logic [4:0] wait_count;

    // buffer row status
    logic [1:0] busy;
    logic [1:0] free;
    logic [1:0] reading;
    logic [1:0] held_ready;
    logic [1:0] writable;
    logic [1:0] trained;
    logic any_free;
    logic free_row;
    logic low_writable;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        busy[k] = state[k] != FREE;
        free[k] = state[k] == FREE;
        reading[k] = state[k] == READING;
        trained[k] = state[k] == TRAINED;
        held_ready[k] = state[k] == HELD && can_train[owner[k]];
        writable[k] = trained[k] && |dirty[k];
      end
    end

    assign any_free = |free;
    assign free_row = !free[0];
    assign low_writable = !writable[0];

    // training source
    logic ret_ready;
    logic row_trains;
    logic train_row;
    logic fwd_ok;

    assign ret_ready = |reading && can_train[owner[reading[1]]];
    assign row_trains = !walk && (|reading ? ret_ready : |held_ready);
    assign train_row = |reading ? reading[1] : !held_ready[0];
    assign fwd_ok = !row_trains && !walk;

    // pending updates of this interleave
    logic [7:0] in_lane;
    logic [7:0] in_row0;                       // the tag's row is in buffer row 0
    logic [7:0] in_row1;
    logic [7:0] forwardable;
    logic [7:0] readable;

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        in_lane[t] = pending[t] && tag_index[t][0] == 1'(x);
        in_row0[t] = busy[0] && row_addr[0] == tag_index[t][INDEX_BITS-1:1];
        in_row1[t] = busy[1] && row_addr[1] == tag_index[t][INDEX_BITS-1:1];
      end
    end

    assign forwardable = in_lane & ((in_row0 & {8{trained[0]}}) | (in_row1 & {8{trained[1]}}));
    assign readable = in_lane & ~in_row0 & ~in_row1 & {8{any_free}};

    // oldest forward and oldest read
    logic [7:0] fwd_hot;
    logic [7:0] fwd_older;
    logic [2:0] fwd_tag;
    logic fwd_any;
    logic fwd_row;
    logic [7:0] read_hot;
    logic read_any;
    logic [2:0] read_tag;
    logic [ADDR_BITS-1:0] other_addr;

    always_comb begin
      fwd_hot = oldest(forwardable & {8{fwd_ok}}, arrive);
      fwd_older = older_than(fwd_hot, arrive);
      fwd_tag = encode(fwd_hot);
      fwd_any = |fwd_hot;
      fwd_row = |(fwd_hot & in_row1);
      read_hot = oldest(readable, arrive);
      read_any = |readable;
      read_tag = encode(read_hot);
      other_addr = read_any ? tag_index[read_tag][INDEX_BITS-1:1] : row_addr[low_writable];
    end

    // prediction access
    logic pred;
    logic [ADDR_BITS-1:0] pred_addr;
    logic [1:0] row_hits_p;
    logic [1:0] pw;
    logic [7:0] hits_p;
    logic waiting;
    logic displace;
    logic performed;

    assign pred = pred_read && pred_index[0] == 1'(x);
    assign pred_addr = pred_index[INDEX_BITS-1:1];

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        row_hits_p[k] = busy[k] && row_addr[k] == pred_addr;
        pw[k] = row_hits_p[k] && |dirty[k];
      end
      for (int t = 0; t < 8; t++) begin
        hits_p[t] = tag_index[t][INDEX_BITS-1:1] == pred_addr;
      end
    end

    assign waiting = pred && (|(readable & ~hits_p) || |(writable & ~row_hits_p));
    assign displace = waiting && wait_count == 5'd16;
    assign performed = pred && !displace;

    // update action
    logic [7:0] share;
    logic take_pred;
    logic take_idle;
    logic take_over;
    logic idle_read;
    logic idle_write;
    logic read_new;
    logic [7:0] new_hot;
    logic macro_write;
    logic write_row;

    always_comb begin
      share = readable & hits_p;
      take_pred = fwd_any && !(|(share & fwd_older));
      take_idle = fwd_any && !(|(readable & fwd_older));
      idle_read = !walk && !take_idle && read_any;
      idle_write = !walk && !take_idle && !read_any && |writable;

      if (displace) begin
        take_over = 1'b0;
        read_new = read_any;
        new_hot = read_hot;
        macro_write = !read_any;
        write_row = low_writable;
      end else if (pred) begin
        take_over = take_pred;
        read_new = !take_pred && |share;
        new_hot = oldest(share, arrive);
        macro_write = |pw;
        write_row = pw[1];
      end else begin
        take_over = take_idle;
        read_new = idle_read;
        new_hot = read_hot;
        macro_write = idle_write;
        write_row = low_writable;
      end
    end

    assign lane_took[x] = (take_over ? fwd_hot : 8'd0) | (read_new ? new_hot : 8'd0);

    // macro
    assign mem_enable[x] = pred || idle_read || idle_write;
    assign mem_write[x] = macro_write ? dirty[write_row] : '0;
    assign mem_addr[x] = performed ? pred_addr : other_addr;
    assign mem_wdata[x] = data[write_row];

    // training lane
    logic take_trains;
    logic data_row;

    assign take_trains = take_over && can_train[fwd_tag];
    assign data_row = row_trains ? train_row : fwd_row;
    assign train_fire[x] = row_trains || take_trains;
    assign train_tag[x] = row_trains ? owner[train_row] : fwd_tag;
    assign train_data[x] = row_trains && ret_ready ? mem_rdata[x] : data[data_row];

    // prediction result
    assign lane_performed[x] = performed;
    assign lane_wrote[x] = performed && |pw;
    assign lane_wdata[x] = data[pw[1]];

    // BUFFER ROWS
    logic [1:0][7:0] row_done;

    for (genvar k = 0; k < 2; k++) begin : row

      logic written;
      logic trains;
      logic taken;
      logic alloc;
      logic [2:0] owner_after;
      logic [TABLES-1:0] dirty_after;
      logic [7:0] mask_after;
      logic frees;
      logic load;
      logic gated_clk;
      logic [DATA_BITS-1:0] row_data;

      always_comb begin
        written = macro_write && write_row == 1'(k);
        taken = take_over && fwd_row == 1'(k);
        trains = (row_trains && train_row == 1'(k)) || (take_trains && fwd_row == 1'(k));
        alloc = read_new && free_row == 1'(k);
        owner_after = taken ? fwd_tag : owner[k];
        dirty_after = (written ? '0 : dirty[k]) | train_changed[x];
        mask_after = written ? 8'd0 : mask[k];
        mask_after[owner_after] = 1'b1;
        frees = trains && dirty_after == '0;
        row_done[k] = (written || frees) ? mask[k] : 8'd0;
        if (frees) begin
          row_done[k][owner_after] = 1'b1;
        end
        load = trains || reading[k];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state[k] <= FREE;
          row_addr[k] <= '0;
          dirty[k] <= '0;
          owner[k] <= '0;
          mask[k] <= '0;
        end else if (alloc) begin
          state[k] <= READING;
          row_addr[k] <= mem_addr[x];
          dirty[k] <= '0;
          owner[k] <= encode(new_hot);
          mask[k] <= '0;
        end else if (trains) begin
          if (frees) begin
            state[k] <= FREE;
          end else begin
            state[k] <= TRAINED;
          end
          dirty[k] <= dirty_after;
          owner[k] <= owner_after;
          mask[k] <= frees ? 8'd0 : mask_after;
        end else if (reading[k]) begin
          state[k] <= HELD;
        end else if (taken) begin
          state[k] <= HELD;
          owner[k] <= fwd_tag;
          if (written) begin
            dirty[k] <= '0;
            mask[k] <= '0;
          end
        end else if (written) begin
          dirty[k] <= '0;
          mask[k] <= '0;
          if (state[k] == TRAINED) begin
            state[k] <= FREE;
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
        row_data <= trains ? train_result[x] : mem_rdata[x];
      end

      assign data[k] = row_data;

    end

    assign lane_done[x] = row_done[0] | row_done[1];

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
  assign pred_performed = |lane_performed;
  assign pred_wrote = |lane_wrote;
  assign pred_wdata = lane_wdata[pred_index[0]];

endmodule
