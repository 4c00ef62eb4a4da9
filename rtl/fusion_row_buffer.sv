// Choice and fusion row-buffer entries, filled in the cycle after each prediction read.
module fusion_row_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic walk,                      // walk active in this cycle
  input  logic walk_start,
  input  logic lookup_read,
  input  logic lookup_entry,
  input  logic [8:0] lookup_a2,
  input  logic [6:0] lookup_findex,
  input  logic choice_performed,
  input  logic choice_buffered,
  input  logic [63:0] choice_buffer_row,  // buffer row of a buffered prediction, in the fill cycle
  input  logic [1:0][63:0] choice_rdata,
  input  logic fusion_performed,
  input  logic fusion_buffered,
  input  logic [255:0] fusion_buffer_row,
  input  logic [1:0][255:0] fusion_rdata,
  input  logic fetch_valid,               // a block is taken at this edge
  input  logic fetch_parity,
  input  logic [1:0] fetch_select,        // its A[6:5]
  input  logic select_entry,              // entry of the block being predicted
  output logic entry_valid,
  output logic [7:0] entry_choice,        // choice counter upper bit of each slot
  output logic [127:0] entry_fusion,
  output logic [8:0] entry_a2,
  output logic [6:0] entry_findex
);

  // FILL STAGE
  logic fill;
  logic fill_entry;
  logic [8:0] fill_a2;
  logic [6:0] fill_findex;
  logic fill_performed;
  logic choice_odd;
  logic fusion_odd;
  logic choice_held;                      // the prediction takes a buffer row
  logic fusion_held;

  logic [31:0] choice_upper;
  logic [127:0] fusion_upper;
  logic [63:0] choice_row;
  logic [255:0] fusion_row;

  // ENTRIES
  logic [1:0] valid;
  logic [1:0][31:0] choice_bits;
  logic [1:0][127:0] fusion_bits;
  logic [1:0][8:0] a2;
  logic [1:0][6:0] findex;

  function automatic logic [31:0] upper32(input logic [63:0] row);
    for (int i = 0; i < 32; i++)
      upper32[i] = row[2*i+1];
  endfunction

  function automatic logic [127:0] upper128(input logic [255:0] row);
    for (int i = 0; i < 128; i++)
      upper128[i] = row[2*i+1];
  endfunction

  // READ CYCLE CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= 1'b0;
    else
      fill <= lookup_read;
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      fill_entry <= lookup_entry;
      fill_a2 <= lookup_a2;
      fill_findex <= lookup_findex;
      fill_performed <= choice_performed & fusion_performed;
      choice_odd <= lookup_a2[0];
      fusion_odd <= lookup_findex[0];
      choice_held <= choice_buffered;
      fusion_held <= fusion_buffered;
    end
  end

  // FILL
  assign choice_row = choice_rdata[choice_odd];
  assign fusion_row = fusion_rdata[fusion_odd];
  assign choice_upper = choice_held ? upper32(choice_buffer_row) : upper32(choice_row);
  assign fusion_upper = fusion_held ? upper128(fusion_buffer_row) : upper128(fusion_row);

  // The counter bits of an entry are not reset. They are used only while the
  // entry is valid, and the late select masks them otherwise.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;
    logic [31:0] choice_part;
    logic [127:0] fusion_part;
    logic [8:0] a2_part;
    logic [6:0] findex_part;
    logic valid_part;

    assign load = fill & (fill_entry == 1'(e));

    always_ff @(posedge clk) begin
      if (load) begin
        choice_part <= choice_upper;
        fusion_part <= fusion_upper;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a2_part <= 9'd0;
        findex_part <= 7'd0;
      end else if (load) begin
        a2_part <= fill_a2;
        findex_part <= fill_findex;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n | walk_start)
        valid_part <= 1'b0;
      else if (load)
        valid_part <= fill_performed & ~walk;
    end

    assign choice_bits[e] = choice_part;
    assign fusion_bits[e] = fusion_part;
    assign a2[e] = a2_part;
    assign findex[e] = findex_part;
    assign valid[e] = valid_part;
  end

  // CHOICE COUNTERS OF THE NEXT BLOCK
  // The choice select needs only the fetch address, so the counters of a
  // block are picked at the edge that takes it, from its entry as it stands
  // after that edge, and the late select starts from a register. Both
  // entries are settled from registers and macro data first, so the late
  // fetch bits only drive one 8:1 select of each slot.
  logic [1:0][7:0][3:0] next_choice;      // entry, slot s, counter c
  logic [7:0] picked;

  for (genvar e = 0; e < 2; e++) begin : g_next
    assign next_choice[e] = fill & (fill_entry == 1'(e)) ? choice_upper : choice_bits[e];
  end

  always_comb begin
    for (int s = 0; s < 8; s++)
      picked[s] = next_choice[fetch_parity][s][fetch_select];
  end

  always_ff @(posedge clk) begin
    if (fetch_valid)
      entry_choice <= picked;
  end

  // ENTRY OF THE BLOCK BEING PREDICTED
  assign entry_valid = valid[select_entry];
  assign entry_fusion = fusion_bits[select_entry];
  assign entry_a2 = a2[select_entry];
  assign entry_findex = findex[select_entry];

endmodule
