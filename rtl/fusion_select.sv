// Late select of one block's prediction and the prediction registers.
module fusion_select (
  input  logic clk,
  input  logic rst_n,
  input  logic block_forming,             // block taken at the previous edge
  input  logic fetch_redirect,
  input  logic [4:0] block_addr,          // A[6:2]
  input  logic lookup_hist,               // h1
  input  logic lookup_enable,
  input  logic [3:0] lookup_segment,
  input  logic [127:0] lookup_select,     // bank k at bits 32k+31 to 32k
  input  logic [3:0] lookup_valid,
  input  logic entry_valid,
  input  logic [31:0] entry_choice,       // slot s, counter c at bit 4s+c
  input  logic [127:0] entry_fusion,      // slot s, counter c at bit 16s+c
  input  logic [8:0] entry_a2,
  input  logic [6:0] entry_findex,
  output logic lookup_taken,
  output logic pred_valid,
  output logic [7:0] pred_taken,
  output logic [2:0] pred_slot,
  output logic [31:0] pred_snapshot
);

  logic live;
  logic [7:0] choice_bit;
  logic [7:0] fusion_bit;
  logic [7:0] eligible;
  logic [7:0] choice_dir;
  logic [7:0] pred_dir;
  logic [7:0] taken;
  logic [2:0] first;
  logic pred_load;

  assign live = &lookup_valid & entry_valid & lookup_enable;

  // SLOTS
  // The segment bits come last from the banks, so they drive the final
  // select level and everything else is resolved ahead of them.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] segment;                  // {g3, g2, g1, g0}

    assign choice_bit[s] = entry_choice[4*s + block_addr[4:3]];

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign segment[k] = lookup_segment[k] & lookup_select[32*k + 4*s + 2*choice_bit[s] + lookup_hist];
    end

    assign fusion_bit[s] = entry_fusion[16*s + segment];
  end

  assign eligible = {8{live}} & (8'hff << block_addr[2:0]);
  assign choice_dir = choice_bit & {8{live}};
  assign pred_dir = fusion_bit & {8{live}};
  assign taken = fusion_bit & eligible;
  assign lookup_taken = |taken;

  // FIRST TAKEN SLOT
  always_comb begin
    first = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (taken[s])
        first = 3'(s);
    end
  end

  // PREDICTION REGISTERS
  assign pred_load = ~rst_n | block_forming & ~fetch_redirect;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pred_valid <= 1'b0;
    else
      pred_valid <= block_forming & ~fetch_redirect;
  end

  always_ff @(posedge clk) begin
    if (pred_load) begin
      if (!rst_n) begin
        pred_taken <= 8'd0;
        pred_slot <= 3'd0;
        pred_snapshot <= 32'd0;
      end else begin
        pred_taken <= taken;
        pred_slot <= first;
        pred_snapshot <= {pred_dir, choice_dir, entry_findex, entry_a2};
      end
    end
  end

endmodule
