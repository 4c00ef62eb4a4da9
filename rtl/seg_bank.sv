// Segment bank: the T and NT tables of one history segment, their row buffer and trainer.
module seg_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,                  // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,
  input  logic fetch_valid,
  input  logic fetch_parity,
  input  logic fetch_addr5,
  input  logic lookup_read,
  input  logic lookup_entry,
  input  logic [8:0] lookup_index,
  input  logic lookup_hist,
  output logic [31:0] lookup_select,
  output logic lookup_valid,
  input  logic train_valid,
  input  logic [2:0] train_tag,
  input  logic [8:0] train_index,
  input  logic [2:0] train_select,
  input  logic [7:0] train_branch,
  input  logic [7:0] train_taken,
  input  logic [7:0] train_choice,
  input  logic train_enable,
  input  logic train_flush,
  output logic [1:0] train_seg_valid,
  output logic [5:0] train_seg_tag,
  output logic [15:0] train_seg_bits,
  output logic [7:0] train_done,
  output logic train_idle
);

  localparam logic [127:0] T_WALK  = {64{2'b11}};
  localparam logic [127:0] NT_WALK = {64{2'b00}};

  assign scan_out = 2'b00;

  // RESET
  logic reset_n;                               // entry register

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CLEAR WALK
  logic walk;
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (!reset_n || train_flush) begin
      walk <= 1'b1;
      walk_row <= '0;
    end else if (walk) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'hff) begin
        walk <= 1'b0;
      end
    end
  end

  // TRAINING FIELDS PER TAG
  logic [7:0][2:0] field_select;
  logic [7:0][7:0] field_branch;
  logic [7:0][7:0] field_taken;
  logic [7:0][7:0] field_choice;

  always_ff @(posedge clk) begin
    if (train_valid) begin
      field_select[train_tag] <= train_select;
      field_branch[train_tag] <= train_branch;
      field_taken[train_tag] <= train_taken;
      field_choice[train_tag] <= train_choice;
    end
  end

  // SEGMENT PROBES
  // A branch slot's probe reads the upper bit of the counter that it trains,
  // so the unit reports the segment bits with the training. Slot s starts at
  // the upper bit of T counter 0, and the tag adds the table and the counter.
  function automatic logic [7:0][7:0] slot_bits();
    for (int s = 0; s < 8; s++) begin
      slot_bits[s] = 8'(16 * s + 1);
    end
  endfunction

  localparam logic [7:0][7:0] SLOT_BITS = slot_bits();

  logic [7:0][7:0][8:0] tag_probe;

  always_comb begin
    for (int tag = 0; tag < 8; tag++) begin
      for (int s = 0; s < 8; s++) begin
        tag_probe[tag][s] = {field_branch[tag][s], !field_choice[tag][s], 3'b000, field_select[tag], 1'b0};
      end
    end
  end

  // TABLE UNIT
  logic pred_performed;
  logic pred_buffered;
  logic [255:0] pred_row;
  logic [1:0] mem_enable;
  logic [1:0][1:0] mem_write;
  logic [1:0][7:0] mem_addr;
  logic [1:0][255:0] mem_wdata;
  logic [1:0][255:0] mem_rdata;
  logic [1:0] train_fire;
  logic [1:0][2:0] train_owner;
  logic [1:0][255:0] train_data;
  logic [1:0][255:0] train_result;
  logic [1:0][1:0] train_changed;
  logic [7:0] done;
  logic idle;
  logic [1:0][7:0] segment;

  table_unit #(
    .INDEX_BITS (9),
    .DATA_BITS  (256),
    .TABLES     (2),
    .ROWS       (4),
    .PROBES     (8),
    .PROBE_BASE (SLOT_BITS)
  ) u_table_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .walk           (walk),
    .cmd_valid      (train_valid),
    .cmd_tag        (train_tag),
    .cmd_index      (train_index),
    .cmd_enable     (train_enable),
    .can_train      (8'hff),
    .pred_read      (lookup_read && !walk),
    .pred_index     (lookup_index),
    .pred_performed (pred_performed),
    .pred_buffered  (pred_buffered),
    .pred_row       (pred_row),
    .mem_enable     (mem_enable),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .train_fire     (train_fire),
    .train_tag      (train_owner),
    .train_data     (train_data),
    .train_result   (train_result),
    .train_changed  (train_changed),
    .done           (done),
    .idle           (idle),
    .tag_probe      (tag_probe),
    .train_probe    (segment)
  );

  // MACROS
  logic [1:0] enable;
  logic [1:0][7:0] addr;
  logic [1:0][1:0] write;
  logic [1:0][255:0] wdata;

  // The macro pins take the walk register and not the reset. At the first
  // reset edge the macros finish the access that the unit chose, which is
  // harmless because the walk rewrites every row before any read.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      enable[x] = walk || mem_enable[x];
      write[x] = walk ? 2'b11 : mem_write[x];
      addr[x] = walk ? walk_row : mem_addr[x];
      wdata[x] = walk ? {NT_WALK, T_WALK} : mem_wdata[x];
    end
  end

  sram_256x128 u_t_even (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write[0][0]),
    .addr   (addr[0]),
    .wdata  (wdata[0][127:0]),
    .rdata  (mem_rdata[0][127:0])
  );

  sram_256x128 u_t_odd (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write[1][0]),
    .addr   (addr[1]),
    .wdata  (wdata[1][127:0]),
    .rdata  (mem_rdata[1][127:0])
  );

  sram_256x128 u_nt_even (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write[0][1]),
    .addr   (addr[0]),
    .wdata  (wdata[0][255:128]),
    .rdata  (mem_rdata[0][255:128])
  );

  sram_256x128 u_nt_odd (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write[1][1]),
    .addr   (addr[1]),
    .wdata  (wdata[1][255:128]),
    .rdata  (mem_rdata[1][255:128])
  );

  // TRAINERS AND SEGMENT LANES
  for (genvar x = 0; x < 2; x++) begin : lane
    logic [2:0] owner;
    logic [7:0] owner_hot;
    logic [2:0] select;
    logic [7:0] branch;
    logic [7:0] taken;
    logic [7:0] choice;

    assign owner = train_owner[x];

    // The fields are picked by a decoded owner, which keeps the wide field
    // fan-out off the owner bits that leave on the lane.
    assign owner_hot = 8'd1 << owner;

    always_comb begin
      select = '0;
      branch = '0;
      taken = '0;
      choice = '0;
      for (int tag = 0; tag < 8; tag++) begin
        if (owner_hot[tag]) begin
          select = select | field_select[tag];
          branch = branch | field_branch[tag];
          taken = taken | field_taken[tag];
          choice = choice | field_choice[tag];
        end
      end
    end

    bank_trainer u_trainer (
      .row     (train_data[x]),
      .select  (select),
      .branch  (branch),
      .taken   (taken),
      .choice  (choice),
      .result  (train_result[x]),
      .changed (train_changed[x])
    );

    assign train_seg_tag[3 * x +: 3] = owner;
    assign train_seg_bits[8 * x +: 8] = segment[x];
  end

  // The lanes leave unregistered in the training cycle and fusion registers
  // them at the edge that ends it.
  assign train_seg_valid = train_fire;

  // REPORTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      train_done <= '0;
      train_idle <= 1'b1;
    end else begin
      train_done <= done;
      train_idle <= idle;
    end
  end

  // ROW BUFFER
  bank_row_buffer u_row_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .walk            (walk),
    .walk_start      (train_flush),
    .lookup_read     (lookup_read),
    .lookup_entry    (lookup_entry),
    .pred_performed  (pred_performed),
    .pred_buffered   (pred_buffered),
    .pred_interleave (lookup_index[0]),
    .pred_row        (pred_row),
    .mem_rdata       (mem_rdata),
    .fetch_valid     (fetch_valid),
    .fetch_parity    (fetch_parity),
    .fetch_addr5     (fetch_addr5),
    .lookup_hist     (lookup_hist),
    .lookup_select   (lookup_select),
    .lookup_valid    (lookup_valid)
  );

endmodule
