// History folds of the four bank indices.
module bank_index_fold (
  input  logic [127:2] hist,              // bits 1 and 0 of the history are taken as 0
  output logic [3:0][7:0] fold
);

  logic [127:0] history;
  logic [3:0][31:0] segment;

  assign history = {hist, 2'b00};

  for (genvar k = 0; k < 4; k++) begin : g_segment
    assign segment[k] = history[32*k+31:32*k];
    assign fold[k] = segment[k][7:0] ^ segment[k][15:8] ^ segment[k][23:16] ^ segment[k][31:24];
  end

endmodule
