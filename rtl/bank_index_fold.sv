// Bank indices from a2 and the four 32-bit history segments.
module bank_index_fold (
  input  logic [8:0] a2,
  input  logic [127:2] hist,  // bits 1 and 0 of the history are taken as 0
  output logic [3:0][8:0] index
);

  logic [127:0] history;
  logic [3:0][31:0] segment;

  assign history = {hist, 2'b00};

  for (genvar k = 0; k < 4; k++) begin : g_segment
    assign segment[k] = history[32*k+31:32*k];
    assign index[k] = a2 ^ {segment[k][7:0] ^ segment[k][15:8] ^ segment[k][23:16] ^ segment[k][31:24], 1'b0};
  end

endmodule
