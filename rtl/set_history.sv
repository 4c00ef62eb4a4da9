// The 32 per-set histories and the fold of the one a read uses.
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

  logic [511:0] history;                  // set i at bits 16i+15 to 16i

  for (genvar i = 0; i < 32; i++) begin : g_set
    logic [15:0] bits;

    always_ff @(posedge clk) begin
      if (!rst_n | clear)
        bits <= 16'd0;
      else if (shift & (shift_set == 5'(i)))
        bits <= {bits[14:0], shift_bit};
    end

    assign history[16*i +: 16] = bits;
  end

  assign read_fold = history[16*read_set + 1 +: 6] ^ history[16*read_set + 8 +: 6] ^ {5'b00000, history[16*read_set + 15]};

endmodule
