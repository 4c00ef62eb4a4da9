// Fusion partition: choice and fusion tables, per-set histories and the final prediction.
module fusion (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,             // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,
  input  logic fetch_valid,
  input  logic fetch_parity,
  input  logic [4:0] fetch_addr,
  input  logic fetch_redirect,
  input  logic lookup_read,
  input  logic lookup_entry,
  input  logic [8:0] lookup_a2,
  input  logic [4:0] lookup_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] lookup_fold,         // bit 0 of f_index is taken from a2
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic lookup_hist,
  input  logic lookup_enable,
  input  logic [3:0] lookup_segment,
  input  logic [31:0] lookup_select0,
  input  logic [31:0] lookup_select1,
  input  logic [31:0] lookup_select2,
  input  logic [31:0] lookup_select3,
  input  logic [3:0] lookup_valid,
  output logic lookup_taken,
  output logic lookup_pred_valid,
  output logic [7:0] lookup_pred_taken,
  output logic [2:0] lookup_pred_slot,
  output logic [31:0] lookup_pred_snapshot,
  input  logic train_valid,
  input  logic [2:0] train_tag,
  input  logic [8:0] train_a2,
  input  logic [6:0] train_findex,
  input  logic [1:0] train_select,
  input  logic [7:0] train_branch,
  input  logic [7:0] train_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] train_choice,        // used by the banks only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] train_pred,
  input  logic [4:0] train_set,
  input  logic train_enable,
  input  logic [3:0] train_segment,
  input  logic train_flush,
  input  logic [1:0] train_seg_valid0,
  input  logic [1:0] train_seg_valid1,
  input  logic [1:0] train_seg_valid2,
  input  logic [1:0] train_seg_valid3,
  input  logic [5:0] train_seg_tag0,
  input  logic [5:0] train_seg_tag1,
  input  logic [5:0] train_seg_tag2,
  input  logic [5:0] train_seg_tag3,
  input  logic [15:0] train_seg_bits0,
  input  logic [15:0] train_seg_bits1,
  input  logic [15:0] train_seg_bits2,
  input  logic [15:0] train_seg_bits3,
  output logic [7:0] train_done,
  output logic train_idle
);

  localparam logic [63:0] CHOICE_CLEAR = {32{2'b10}};
  localparam logic [255:0] FUSION_CLEAR = {128{2'b01}};

  assign scan_out = 2'b00;

  // RESET
  logic reset_n;                          // entry register

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // FETCHED BLOCK
  logic block_forming;
  logic block_parity;
  logic [2:0] block_slot;

  always_ff @(posedge clk) begin
    if (!reset_n)
      block_forming <= 1'b0;
    else
      block_forming <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      block_parity <= fetch_parity;
      block_slot <= fetch_addr[2:0];
    end
  end

  // CLEAR WALK
  logic walk;
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (!reset_n | train_flush) begin
      walk <= 1'b1;
      walk_row <= 8'd0;
    end else if (walk) begin
      walk_row <= walk_row + 1'b1;
      if (walk_row == 8'd255)
        walk <= 1'b0;
    end
  end

  // PREDICTION READ INDEX
  logic [6:1] set_fold;
  logic [6:0] lookup_findex;
  logic pred_read;

  // The histories are cleared throughout a walk, which every reset starts,
  // in place of a reset of their own. No command and no read reaches them
  // from the reset edge until the walk ends, so they read the same.
  set_history u_set_history (
    .clk(clk),
    .clear(walk | train_flush),
    .shift(train_valid & train_enable),
    .shift_set(train_set),
    .shift_bit(|(train_branch & train_taken)),
    .read_set(lookup_set),
    .read_fold(set_fold)
  );

  assign lookup_findex = {lookup_fold[6:1] ^ set_fold, lookup_a2[0]};
  assign pred_read = lookup_read & ~walk;

  // TRAINING FIELDS BY TAG
  logic [7:0][7:0] tag_branch;
  logic [7:0][7:0] tag_taken;
  logic [7:0][7:0] tag_pred;
  logic [7:0][1:0] tag_select;

  always_ff @(posedge clk) begin
    if (train_valid) begin
      tag_branch[train_tag] <= train_branch;
      tag_taken[train_tag] <= train_taken;
      tag_pred[train_tag] <= train_pred;
      tag_select[train_tag] <= train_select;
    end
  end

  // SEGMENT STORE
  // The banks drive their lanes in the training cycle itself, so every lane
  // is registered here and fusion trains only from this store.
  logic [7:0] lane_valid;                 // bank k, lane l at bit 2k+l
  logic [23:0] lane_tag;
  logic [63:0] lane_bits;
  logic [7:0][7:0] lane_hit;              // lane, tag
  logic [7:0][31:0] segment_bits;         // tag t, bank k, slot s at bit 8k+s
  logic [31:0] segment_missing;           // tag t, bank k at bit 4t+k
  logic [7:0] fusion_can_train;

  assign lane_valid = {train_seg_valid3, train_seg_valid2, train_seg_valid1, train_seg_valid0};
  assign lane_tag = {train_seg_tag3, train_seg_tag2, train_seg_tag1, train_seg_tag0};
  assign lane_bits = {train_seg_bits3, train_seg_bits2, train_seg_bits1, train_seg_bits0};

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign lane_hit[l] = {8{lane_valid[l]}} & (8'd1 << lane_tag[3*l +: 3]);
  end

  for (genvar t = 0; t < 8; t++) begin : g_tag
    logic command;
    logic odd;                            // the tag returns on the odd lanes

    assign command = train_valid & (train_tag == 3'(t));

    // Every bank trains an update in the interleave of bit 0 of its a2, so
    // the lane that returns a tag is known from its command.
    always_ff @(posedge clk) begin
      if (command)
        odd <= train_a2[0];
    end

    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic hit;
      logic [7:0] bits;
      logic missing;
      logic clear;

      assign hit = odd ? lane_hit[2*k + 1][t] : lane_hit[2*k][t];

      // While the bits of a tag are missing, its store follows the lane, so
      // the load enable comes from registers and the late lane tag only
      // clears missing. A disabled segment never returns its bits, so it is
      // not waited for and its bits are cleared when the command arrives.
      assign clear = command & ~train_segment[k];

      always_ff @(posedge clk) begin
        if (missing | clear)
          bits <= (odd ? lane_bits[16*k + 8 +: 8] : lane_bits[16*k +: 8]) & {8{~clear}};
      end

      always_ff @(posedge clk) begin
        missing <= reset_n & (command ? train_segment[k] : missing & ~hit);
      end

      assign segment_bits[t][8*k +: 8] = bits;
      assign segment_missing[4*t + k] = missing;
    end

    assign fusion_can_train[t] = ~|segment_missing[4*t +: 4];
  end

  // CHOICE TABLE
  logic choice_performed;
  logic choice_buffered;
  logic [63:0] choice_buffer_row;
  logic [1:0] choice_enable;
  logic [1:0][0:0] choice_write;
  logic [1:0][7:0] choice_addr;
  logic [1:0][63:0] choice_mem_wdata;
  logic [1:0][63:0] choice_rdata;
  logic [1:0][2:0] choice_tag;
  logic [1:0][63:0] choice_data;
  logic [1:0][63:0] choice_result;
  logic [1:0][0:0] choice_changed;
  logic [7:0] choice_done;
  logic choice_idle;

  table_unit #(
    .INDEX_BITS(9),
    .DATA_BITS(64),
    .TABLES(1)
  ) u_choice_unit (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .walk(walk),
    .cmd_valid(train_valid),
    .cmd_tag(train_tag),
    .cmd_index(train_a2),
    .cmd_enable(train_enable),
    .can_train(8'hff),
    .pred_read(pred_read),
    .pred_index(lookup_a2),
    .pred_performed(choice_performed),
    .pred_buffered(choice_buffered),
    .pred_row(choice_buffer_row),
    .mem_enable(choice_enable),
    .mem_write(choice_write),
    .mem_addr(choice_addr),
    .mem_wdata(choice_mem_wdata),
    .mem_rdata(choice_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .train_fire(),                        // the trainers are combinational and need no fire
    /* verilator lint_on PINCONNECTEMPTY */
    .train_tag(choice_tag),
    .train_data(choice_data),
    .train_result(choice_result),
    .train_changed(choice_changed),
    .done(choice_done),
    .idle(choice_idle),
    /* verilator lint_off PINCONNECTEMPTY */
    .train_probe()                        // probes serve the bank lanes only
    /* verilator lint_on PINCONNECTEMPTY */
  );

  for (genvar x = 0; x < 2; x++) begin : g_choice_trainer
    choice_trainer u_trainer (
      .row(choice_data[x]),
      .branch(tag_branch[choice_tag[x]]),
      .taken(tag_taken[choice_tag[x]]),
      .select(tag_select[choice_tag[x]]),
      .pred(tag_pred[choice_tag[x]]),
      .result(choice_result[x]),
      .changed(choice_changed[x])
    );
  end

  // FUSION TABLE
  logic fusion_performed;
  logic fusion_buffered;
  logic [255:0] fusion_buffer_row;
  logic [1:0] fusion_enable;
  logic [1:0][0:0] fusion_write;
  logic [1:0][5:0] fusion_addr;
  logic [1:0][255:0] fusion_mem_wdata;
  logic [1:0][255:0] fusion_rdata;
  logic [1:0][2:0] fusion_tag;
  logic [1:0][255:0] fusion_data;
  logic [1:0][255:0] fusion_result;
  logic [1:0][0:0] fusion_changed;
  logic [7:0] fusion_done;
  logic fusion_idle;

  table_unit #(
    .INDEX_BITS(7),
    .DATA_BITS(256),
    .TABLES(1)
  ) u_fusion_unit (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .walk(walk),
    .cmd_valid(train_valid),
    .cmd_tag(train_tag),
    .cmd_index(train_findex),
    .cmd_enable(train_enable),
    .can_train(fusion_can_train),
    .pred_read(pred_read),
    .pred_index(lookup_findex),
    .pred_performed(fusion_performed),
    .pred_buffered(fusion_buffered),
    .pred_row(fusion_buffer_row),
    .mem_enable(fusion_enable),
    .mem_write(fusion_write),
    .mem_addr(fusion_addr),
    .mem_wdata(fusion_mem_wdata),
    .mem_rdata(fusion_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .train_fire(),                        // the trainers are combinational and need no fire
    /* verilator lint_on PINCONNECTEMPTY */
    .train_tag(fusion_tag),
    .train_data(fusion_data),
    .train_result(fusion_result),
    .train_changed(fusion_changed),
    .done(fusion_done),
    .idle(fusion_idle),
    /* verilator lint_off PINCONNECTEMPTY */
    .train_probe()                        // probes serve the bank lanes only
    /* verilator lint_on PINCONNECTEMPTY */
  );

  for (genvar x = 0; x < 2; x++) begin : g_fusion_trainer
    fusion_trainer u_trainer (
      .row(fusion_data[x]),
      .branch(tag_branch[fusion_tag[x]]),
      .taken(tag_taken[fusion_tag[x]]),
      .segment(segment_bits[fusion_tag[x]]),
      .result(fusion_result[x]),
      .changed(fusion_changed[x])
    );
  end

  // MACROS
  logic [1:0] choice_macro_enable;
  logic [1:0] choice_macro_write;
  logic [1:0][7:0] choice_macro_addr;
  logic [1:0][63:0] choice_macro_wdata;
  logic [1:0] fusion_macro_enable;
  logic [1:0] fusion_macro_write;
  logic [1:0][5:0] fusion_macro_addr;
  logic [1:0][255:0] fusion_macro_wdata;

  // The macro pins take no reset. Whatever a macro does at the first reset
  // edge is harmless, because the walk register drives row 0 from the next
  // edge on and the walk after reset rewrites every row before a read is
  // used.
  for (genvar x = 0; x < 2; x++) begin : g_walk_mux
    assign choice_macro_enable[x] = walk | choice_enable[x];
    assign choice_macro_write[x] = walk | choice_write[x][0];
    assign choice_macro_addr[x] = walk ? walk_row : choice_addr[x];
    assign choice_macro_wdata[x] = walk ? CHOICE_CLEAR : choice_mem_wdata[x];
    assign fusion_macro_enable[x] = walk | fusion_enable[x];
    assign fusion_macro_write[x] = walk | fusion_write[x][0];
    assign fusion_macro_addr[x] = walk ? walk_row[5:0] : fusion_addr[x];
    assign fusion_macro_wdata[x] = walk ? FUSION_CLEAR : fusion_mem_wdata[x];
  end

  sram_256x64 u_choice_even (
    .clk(clk),
    .enable(choice_macro_enable[0]),
    .write(choice_macro_write[0]),
    .addr(choice_macro_addr[0]),
    .wdata(choice_macro_wdata[0]),
    .rdata(choice_rdata[0])
  );

  sram_256x64 u_choice_odd (
    .clk(clk),
    .enable(choice_macro_enable[1]),
    .write(choice_macro_write[1]),
    .addr(choice_macro_addr[1]),
    .wdata(choice_macro_wdata[1]),
    .rdata(choice_rdata[1])
  );

  sram_64x256 u_fusion_even (
    .clk(clk),
    .enable(fusion_macro_enable[0]),
    .write(fusion_macro_write[0]),
    .addr(fusion_macro_addr[0]),
    .wdata(fusion_macro_wdata[0]),
    .rdata(fusion_rdata[0])
  );

  sram_64x256 u_fusion_odd (
    .clk(clk),
    .enable(fusion_macro_enable[1]),
    .write(fusion_macro_write[1]),
    .addr(fusion_macro_addr[1]),
    .wdata(fusion_macro_wdata[1]),
    .rdata(fusion_rdata[1])
  );

  // DONE AND IDLE REPORTS
  logic [7:0] choice_finished;            // done in choice, waiting for fusion
  logic [7:0] fusion_finished;
  logic [7:0] both_done;

  assign both_done = (choice_finished | choice_done) & (fusion_finished | fusion_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      choice_finished <= 8'd0;
      fusion_finished <= 8'd0;
      train_done <= 8'd0;
      train_idle <= 1'b1;
    end else begin
      choice_finished <= (choice_finished | choice_done) & ~both_done;
      fusion_finished <= (fusion_finished | fusion_done) & ~both_done;
      train_done <= both_done;
      train_idle <= choice_idle & fusion_idle;
    end
  end

  // ROW BUFFER AND PREDICTION
  logic entry_valid;
  logic [7:0] entry_choice;
  logic [127:0] entry_fusion;
  logic [8:0] entry_a2;
  logic [6:0] entry_findex;

  fusion_row_buffer u_row_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .walk(walk),
    .walk_start(train_flush),
    .lookup_read(lookup_read),
    .lookup_entry(lookup_entry),
    .lookup_a2(lookup_a2),
    .lookup_findex(lookup_findex),
    .choice_performed(choice_performed),
    .choice_buffered(choice_buffered),
    .choice_buffer_row(choice_buffer_row),
    .choice_rdata(choice_rdata),
    .fusion_performed(fusion_performed),
    .fusion_buffered(fusion_buffered),
    .fusion_buffer_row(fusion_buffer_row),
    .fusion_rdata(fusion_rdata),
    .fetch_valid(fetch_valid),
    .fetch_parity(fetch_parity),
    .fetch_select(fetch_addr[4:3]),
    .select_entry(block_parity),
    .entry_valid(entry_valid),
    .entry_choice(entry_choice),
    .entry_fusion(entry_fusion),
    .entry_a2(entry_a2),
    .entry_findex(entry_findex)
  );

  fusion_select u_select (
    .clk(clk),
    .rst_n(reset_n),
    .block_forming(block_forming),
    .fetch_redirect(fetch_redirect),
    .block_slot(block_slot),
    .lookup_hist(lookup_hist),
    .lookup_enable(lookup_enable),
    .lookup_segment(lookup_segment),
    .lookup_select({lookup_select3, lookup_select2, lookup_select1, lookup_select0}),
    .lookup_valid(lookup_valid),
    .entry_valid(entry_valid),
    .entry_choice(entry_choice),
    .entry_fusion(entry_fusion),
    .entry_a2(entry_a2),
    .entry_findex(entry_findex),
    .lookup_taken(lookup_taken),
    .pred_valid(lookup_pred_valid),
    .pred_taken(lookup_pred_taken),
    .pred_slot(lookup_pred_slot),
    .pred_snapshot(lookup_pred_snapshot)
  );

endmodule
