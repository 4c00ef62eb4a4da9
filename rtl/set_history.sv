// The 32 per-set histories, each kept with its fold so that a read only selects.
module set_history (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,                     // a walk starts at this edge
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
      if (!rst_n | clear)
        bits <= 16'd0;
      else if (shift & (shift_set == 5'(i)))
        bits <= {bits[14:7], bits[6] ^ bits[13], bits[5:2], bits[1] ^ bits[15], bits[0] ^ bits[7] ^ bits[14], shift_bit};
    end

    assign fold[i] = bits[6:1];
  end

  assign read_fold = fold[read_set];

endmodule
