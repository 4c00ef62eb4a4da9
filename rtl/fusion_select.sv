// Late select of one block's prediction and the prediction registers.
module fusion_select (
  input  logic clk,
  input  logic rst_n,
  input  logic block_forming,             // block taken at the previous edge
  input  logic fetch_redirect,
  input  logic [2:0] block_slot,          // A[4:2]
  input  logic lookup_hist,               // h1
  input  logic lookup_enable,
  input  logic [3:0] lookup_segment,
  input  logic [127:0] lookup_select,     // bank k at bits 32k+31 to 32k
  input  logic [3:0] lookup_valid,
  input  logic entry_valid,
  input  logic [7:0] entry_choice,        // choice counter upper bit of each slot
  input  logic [127:0] entry_fusion,      // slot s, counter c at bit 16s+c
  input  logic [8:0] entry_a2,
  input  logic [6:0] entry_findex,
  output logic lookup_taken,
  output logic pred_valid,
  output logic [7:0] pred_taken,
  output logic [2:0] pred_slot,
  output logic [31:0] pred_snapshot
);

  // AHEAD OF THE BANKS
  // Everything that does not depend on the banks is settled before
  // lookup_select arrives, so the bank inputs only meet the last gates.
  logic ready;
  logic [7:0] eligible;
  logic [7:0][3:0][1:0] pick;             // slot, bank, T or NT by the choice
  logic [7:0][15:0] eligible_fusion;      // fusion counter bits of eligible slots

  assign ready = entry_valid & lookup_enable;
  assign eligible = 8'hff << block_slot;

  // A disabled segment picks neither table, which gives it the bit 0.
  for (genvar s = 0; s < 8; s++) begin : g_pick
    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign pick[s][k] = {entry_choice[s], ~entry_choice[s]} & {2{lookup_segment[k]}};
    end

    assign eligible_fusion[s] = entry_fusion[16*s +: 16] & {16{eligible[s]}};
  end

  // SEGMENT BITS AND FUSION COUNTERS
  // The counter select is worked out for both values of h1, and lookup_hist
  // picks between them at the end. Applied first, it had to reach the pick
  // gates at both bank edges and arrived there after the bank selects.
  logic [1:0][7:0] fusion_bits;           // h1, slot
  logic [1:0][7:0] found_bits;            // fusion bit of an eligible slot
  logic [7:0] fusion_bit;
  logic [7:0] found;
  logic live;

  for (genvar h = 0; h < 2; h++) begin : g_hist
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [3:0] segment;                // {g3, g2, g1, g0}

      for (genvar k = 0; k < 4; k++) begin : g_bank
        assign segment[k] = |({lookup_select[32*k + 4*s + 2 + h], lookup_select[32*k + 4*s + h]} & pick[s][k]);
      end

      assign fusion_bits[h][s] = entry_fusion[16*s + segment];
      assign found_bits[h][s] = eligible_fusion[s][segment];
    end
  end

  assign fusion_bit = lookup_hist ? fusion_bits[1] : fusion_bits[0];
  assign found = lookup_hist ? found_bits[1] : found_bits[0];
  assign live = &lookup_valid & ready;
  assign lookup_taken = (lookup_hist ? |found_bits[1] : |found_bits[0]) & live;

  // FIRST TAKEN SLOT
  logic [2:0] first;

  always_comb begin
    first = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (found[s])
        first = 3'(s);
    end
  end

  // PREDICTION REGISTERS
  logic pred_load;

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
        pred_taken <= found & {8{live}};
        pred_slot <= first & {3{live}};
        pred_snapshot <= {fusion_bit & {8{live}}, entry_choice & {8{live}}, entry_findex, entry_a2};
      end
    end
  end

endmodule
