// The 32 per-set histories, each kept with its fold so that a read only selects.
module set_history (
  input  logic clk,
  input  logic clear,                     // walk active, or starting at this edge
  input  logic shift,
  input  logic [4:0] shift_set,
  input  logic shift_bit,
  input  logic [4:0] read_set,
  output logic [6:1] read_fold            // bit 0 of the fold is not used
);

  // Each set is held as {h[15:7], f[6:1], h[0]}, where f is fold_7 of the
  // history h. The shift is worked out in that form, so the fold bits are
  // registers and the read cycle has only the set select.
  logic [31:0][5:0] fold;

  for (genvar i = 0; i < 32; i++) begin : g_set
    logic [15:0] bits;

    always_ff @(posedge clk) begin
      if (clear)
        bits <= 16'd0;
      else if (shift & (shift_set == 5'(i)))
        bits <= {bits[14:7], bits[6] ^ bits[13], bits[5:2], bits[1] ^ bits[15], bits[0] ^ bits[7] ^ bits[14], shift_bit};
    end

    assign fold[i] = bits[6:1];
  end

  // SET SELECT
  // read_set arrives late in the read cycle, so it is decoded in two halves
  // and the folds are picked by a flat AND-OR rather than a mux tree whose
  // first level would load each select bit 96 times. The decoded set is kept
  // as a net, or abc folds the decode into the AND-OR and maps the whole
  // select for area.
  logic [3:0] low_hot;
  logic [7:0] high_hot;
  (* keep *) logic [31:0] set_hot;

  assign low_hot = 4'b0001 << read_set[1:0];
  assign high_hot = 8'b00000001 << read_set[4:2];

  always_comb begin
    read_fold = '0;
    for (int i = 0; i < 32; i++) begin
      set_hot[i] = low_hot[i % 4] & high_hot[i / 4];
      read_fold = read_fold | (fold[i] & {6{set_hot[i]}});
    end
  end

endmodule
